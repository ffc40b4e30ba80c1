r32 DRC windows of release 1.3
==============================

Sign-off's ``drc`` check runs the flow's KLayout deck on a random draw of
10 um windows, and our stand-in (``make drc-windows``) runs the same deck on
clips, built as sign-off builds its own, of the windows that no draw reached
(r22). This run adds the SRAM LEF pins to the stand-in's clips, shows it
agreeing with sign-off again, and checks the windows of the new layouts.

SRAM pins in the clips
----------------------

Sign-off's partition clips are one flat cell, ``toa_chain``, with no texts.
They hold every LEF pin shape of the eight empty ``fakeram7_256x32`` cells
that touches the window grown by 0.6 um, whole: the 24 x 24 nm signal pins
on the pin-channel side and the VDD and VSS straps, as boxes on the deck's M4
layer (40/0), placed through each instance, the mirrored ones mirrored. None
of the LEF's obstructions is drawn. All 1,081 signal and 2,092 supply shapes
that touch the grown windows of 72 clips from 18 runs are there. The top's
clips hold no pin shape. Sign-off's lists hold no marker among the pins
alone: the ``M4.S.2`` and ``M4.S.3`` markers inside the macro outlines.

``scripts/drc_windows.py`` now reads the pins of each empty cell that a level
places itself from the platform's LEF and draws them the same way, so the
partition's clips carry them and the top's do not. A marker that a clip of
the pins alone gives as well is left out, and a marker between a pin and the
layout's own metal still counts (commit b06a19a).

.. list-table:: Agreement on release 1.2's layouts, stand-in with the pins, ``--jobs 4``
   :header-rows: 1

   * - Windows
     - Verdict
     - Windows with pins
     - Left out as the pins' own
     - Stock markers counted, stand-in / sign-off's list
   * - 1.1 GHz partition, default draw
     - 36 PASS
     - 6
     - 68 ``M4.S.2``, 111 ``M4.S.3``
     - 20,811 / 20,811
   * - 1.1 GHz partition, never drawn
     - 29 PASS
     - 25
     - 82 ``M4.S.2``, 134 ``M4.S.3``
     - 7,215 / -
   * - 1.1 GHz top, default draw
     - 226 PASS
     - none
     - -
     - 182,799 / 182,779
   * - 1.2 GHz partition, default draw
     - 36 PASS
     - 7
     - 78 ``M4.S.2``, 127 ``M4.S.3``
     - 19,840 / 19,840
   * - 1.2 GHz partition, never drawn
     - 85 PASS
     - 48
     - 274 ``M4.S.2``, 449 ``M4.S.3``
     - 32,945 / -
   * - 1.2 GHz top, default draw
     - 226 PASS
     - none
     - -
     - 184,835 / 184,815

On the windows of all 17 partition draws at 1.1 GHz (92 windows, 30 with
pins) and of the 1.2 GHz default draw, the clips' M4 shapes equal sign-off's,
and the markers counted in each window equal sign-off's list rule for rule,
but for 2 stock ``M4.S.5`` markers on the edge of c09r05. The top's 20 extra
markers in each grade are stock markers on a window's boundary, which
sign-off's list leaves to the neighbouring window. Every counted marker lies
in the 14 stock rules, and no window has a marker in a judged rule. Before
the pins, 68 ``M4.S.2`` and 111 ``M4.S.3`` markers of the default draw had
differed from sign-off's. ``make drc-windows-case`` now also plants an M4
stub 24 nm from an SRAM strap's end, which the partition refuses
(``M4.S.2: c06r03:2``) and the stand-in without pins had not seen.

Release 1.3's layouts
---------------------

Layouts of commit 949a0c2, the same in the working build and both clean
clones (MD5 of the final DEFs: partition ``f433425b...`` and top
``2eec84ba...`` at 1.1 GHz, ``44275eff...`` and ``a64e74c9...`` at 1.2 GHz).
Sign-off's whole runs drew their default windows, and ``make drc-coverage``
tabled what they covered. The stand-in then ran with ``DRC_JOBS`` of 2 to 8,
beside the release builds.

.. list-table:: Windows of release 1.3's layouts
   :header-rows: 1

   * - Level
     - Windows
     - Sign-off's default draw
     - Stand-in
     - Not run
   * - ``toa_chain``, 1.1 GHz
     - 121
     - 36 PASS
     - the 36 drawn: PASS, as sign-off; the other 85: PASS
     - none
   * - ``toa_chain_1200``
     - 121
     - 36 PASS
     - the 36 drawn: PASS, as sign-off; the other 85: PASS
     - none
   * - ``toa_combiner``, 1.1 GHz
     - 1,127
     - 226 PASS
     - 180 never-drawn top-level windows: PASS
     - 371 under top wires and 350 with a partition's inside alone
   * - ``toa_combiner_1200``
     - 1,127
     - 226 PASS
     - 177 never-drawn top-level windows: PASS
     - 372 under top wires and 352 with a partition's inside alone

.. code-block:: text

   drc_windows: PASS 36 windows of toa_chain that toa_chain drew and passed, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 20538 in them
   drc_windows: PASS 85 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 33611 in them
   drc_windows: PASS 36 windows of toa_chain that toa_chain_1200 drew and passed, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 19667 in them
   drc_windows: PASS 85 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 32744 in them
   drc_windows: PASS 180 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 117571 in them
   drc_windows: PASS 177 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 115793 in them

The top-level windows were taken first, since they hold all that release 1.3
changed at the top: the spares, the new clock trunk and the top's own cells
and wires. They were run from copies of the coverage tables cut to that class
of window (``build/drc_draws*/toa_combiner*_top_level_never.csv``), with the
stand-in's own options. ``make drc-windows-case`` refused both plants on the
new layouts, the M4 stub at an SRAM strap included.

Not run, for time: the top's never-drawn windows that hold a partition
under top wires (371 and 372) or a partition's inside alone (350 and 352), in
both grades, and the stand-in's check against sign-off on the top's drawn
windows of these layouts (shown on release 1.2's layouts above, where the
top's clips carry no pins). A stand-in window took about 30 s of one core, so
the 1,445 windows not run would take some 12 core-hours. The partition's
inside is checked at the partition's own level in every window, and the
``drc-windows`` row of ``signoff/pending`` says what is still unchecked.
