r35 DRC of the ECO'd tops
=========================

Sign-off's ``drc`` check of each ECO'd top passed its default draw of 226
windows (r34). Two further sets of windows were run with the stand-in (r22,
r32), on clips of the ECO'd top's GDS built as sign-off builds its own:

- every window that holds a wire or via that the ECO changed, from a diff of
  the base and ECO'd DEFs (``eco/changed_windows.py``): each changed path of
  each net, grown by the clips' 0.6 um margin, against the base top's window
  grid, which the ECO'd top shares;
- the windows over a partition that no draw of the base top reached, with top
  wires over the partition or the partition's inside alone
  (``eco/partition_windows.py``), which release 1.3 left out for time.

``make eco-drc-windows`` makes both lists and runs the stand-in on them, and
``make eco-drc-windows-case`` shows the list of changed windows refusing a
layout without a changed wire. The runs below used one thread a window, in
the working build of commit 768acc3, whose ECO'd layouts are those of the
release clones (r36): the 1.1 GHz windows over partitions and the 1.2 GHz
changed windows at ``DRC_JOBS=8`` beside working-build sign-off runs, the
rest at ``DRC_JOBS`` 10 and 14 after the clean-checkout runs had ended. None
ran beside the clean-checkout runs. The 1.1 GHz base top's stock rules for
the last run came from the release clone's sign-off run of that top, copied
into the working build, since the working build's own run had lost a DRC
window (r36).

.. list-table:: Windows of the ECO'd tops
   :header-rows: 1

   * - Level
     - Windows with a changed wire
     - Never-drawn windows over partitions
   * - ``toa_combiner_eco1``
     - 16 of 1,127, all top-level windows that base draws had reached: PASS
     - 721 (371 under top wires, 350 with a partition's inside alone): PASS
   * - ``toa_combiner_1200_eco1``
     - 18 of 1,127, all top-level windows that base draws had reached: PASS
     - 724 (372 under top wires, 352 with a partition's inside alone): PASS

.. code-block:: text

   drc_windows: PASS 721 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 613483 in them
   drc_windows: PASS 18 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 14786 in them
   drc_windows: PASS 724 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 603137 in them, 160249 in the clips' margins alone
   drc_windows: PASS 16 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 15 stock rules of 2 sign-off runs, 12850 in them, 2920 in the clips' margins alone

The changed windows lie in the south margin and the foot of the column
channel between x 197 and 287 um and y 0 and 30 um (16 windows at 1.1 GHz,
18 at 1.2 GHz). Each had been drawn by sign-off on the base top, and the
stand-in now checks the ECO'd top's clips of all of them. "No draw reached"
in the stand-in's line is its wording for the windows of the list that it was
given.

Not run
-------

The 1.2 GHz run over the windows over partitions was stopped once at 00:11,
before the clean-checkout runs began, and taken up again from its cache after
they had ended (``DRC_JOBS=10``, beside CI). The top-level never-drawn
windows that hold no changed wire were not run again on the ECO'd tops: their
clips hold release 1.3's shapes, which the stand-in passed in r32. The
stand-in's agreement with sign-off on the top's drawn windows was shown on
release 1.2's layouts (r32) and not repeated.
