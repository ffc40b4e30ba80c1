r22 DRC on the windows that no draw reached
===========================================

Sign-off's ``drc`` check on ASAP7 runs the flow's KLayout deck on a random
draw of 10 um windows. In run r14, 17 partition draws and 10 top draws never
reached 29 of the partition's 121 windows and 331 of the top's 1,127. Our
stand-in, ``scripts/drc_windows.py``, passed the partition's 29, but at the
top it found 7,260 markers in 38 rules outside the stock rules, and 210 on
c00r00 and c00r07, two windows that sign-off's draws had passed. The top's
windows therefore stayed unchecked. We traced that disagreement marker by
marker, fixed the stand-in, showed it agreeing with sign-off on windows that
sign-off drew, and ran it on every window that no draw reached at both
levels. Every window of both layouts has now been checked once, by sign-off
or by the stand-in, and no marker was found in a judged rule.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``build/toa_chain/final.def``
     - ``306a0d91a7ccff9c38084f257d0bbd18``
   * - ``build/toa_chain/final.gds``
     - ``de7eee52fc5028862c54eb153ec7edb2``
   * - ``build/toa_combiner/final.def``
     - ``b3fbfe9abf5cb5644d949f0b83fc226d``
   * - ``build/toa_combiner/final.gds``
     - ``58d0b5fcef54df9d8d540f80d035df34``

The top's files and the partition's DEF are those of r14. The partition's
GDS was streamed again from the same DEF while this run went on, and its MD5
changed from r14's ``5ca9f77a5ed171a59608b60aa1b9972d``. KLayout's
comparison of its cell ``toa_chain`` with the copy that the top's GDS holds
found no shape or instance that differs. The stand-in ran on the new file.
Since the draws' reports list the old file's SHA-256, ``make drc-coverage``
now refuses the partition's draws, and ``make drc-windows``, which takes the
coverage first, fails until the partition's draws run again
(``make drc-review``).

Cause
-----

The r14 stand-in cut the layout at the window grown by 0.6 um with KLayout's
clip, which makes a cut copy of every cell that crosses the edge: the via
arrays of the M7 to M9 mesh and of the rails, tap and fill cells, and the
partition instance itself. The deck runs in its hierarchical mode, which
reports a marker in the coordinates of the cell that holds it. The script
read those as the top's coordinates, so markers of cut vias and cut cells
passed its test of lying wholly inside the window. Placed in the top's
coordinates through the report's cell references, all 1,584 placements of
markers outside the stock rules in the two reports lie within 50 nm of the
clip's edge, and none lies in the window:

.. list-table::
   :header-rows: 1

   * - Window
     - Rules and markers that r14 counted
     - Where they lie in the top
   * - c00r00
     - ``V8.W.1`` 26, ``V7.W.1`` 1, ``ACTIVE.AUX.1_edges`` 2
     - cut V7 and V8 arrays of the mesh and cut tap cells, reported in the
       via and tap cells' own coordinates, near the origin
   * - c00r07
     - ``GCUT.AUX.2`` 89, ``LIG.GATE.AUX.1`` 66, ``WELL.GATE.EX.1`` 22,
       ``FIN.W.1``, ``NSELECT.W.2``, ``PSELECT.W.2`` and
       ``PSELECT.ACTIVE.EN.2`` 1 each
     - cells of ``u_chain_0`` cut at the clip's edge, reported in the
       partition's coordinates, offset by 2.16 um and 4.32 um from the top's

The layer map and the tap cells were not the cause of these 210. The wells'
rules did give a second artefact once the clips were right (below).

Fix
---

- A clip now holds every shape that touches the grown window, whole and
  flattened into one cell, without texts, as sign-off's own clips
  (``windowN.gds`` in its ``drc/`` folders) do. On c00r00 it holds the same
  area on every drawn layer as sign-off's clip of that window in draw
  ``--seed 11``, and the deck gives the same 705 markers, rule and box, as
  sign-off's reports of it in the draws 11, 108 and default. On c00r07 it
  gives the same 1,055 markers as draw 11.
- The deck runs flat on the flat clip, as sign-off runs it, with one thread,
  two windows at a time. In hierarchical mode it gave the same markers and
  ran slower. The r14 script ran eight decks of eight threads.
- A marker counts when it touches the window proper. One that lies in the
  margin alone belongs to a neighbouring window, which sign-off or the
  stand-in checks.
- The deck names ``M1.S.2``'s category with blanks and joins the rule twice
  with its description in the names of ``LIG.LISD.S.7`` and 16 others.
  The rule is now taken as sign-off's violations lists spell it, so these
  markers fall in their stock rules.
- The stock rules are those of the markers in every draw of both levels, less
  any rule that a draw judged: 14 rules.
- ``ACTIVE.LUP.1`` looks 30 um around each transistor for a tap. A clip of a
  window with no tap column holds none, so the rule flagged every such
  window (20 of the partition's 36 in the default draw). Sign-off's own clips
  of those windows hold a tap cell from outside the grown window, and the
  rule is silent there. The stand-in now decides this rule on a second clip
  that holds the well, active and select shapes 30.6 um around the window and
  the window's own gates, and counts its markers in place of the first
  clip's.
- A window's report is kept with a key of the layout's SHA-256, the window
  and the deck, so a repeated run checks only what changed.

Agreement with sign-off
-----------------------

The stand-in first runs on windows of the level's default draw, which
sign-off passed, and must pass there. At the partition these were all 36
windows, and at the top every third of the 226, in the order of the coverage
table:

.. code-block:: text

   drc_windows: PASS 36 windows of toa_chain that toa_chain_default drew and passed, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs, 20811 in them, 6570 in the clips' margins alone; 20 windows with the latch-up rule decided on their second clip
   drc_windows: PASS 76 windows of toa_combiner that toa_combiner_default drew and passed, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs, 61613 in them, 16059 in the clips' margins alone; 23 windows with the latch-up rule decided on their second clip

Compared report by report with sign-off's, 10 of the partition's 36 windows
gave identical markers. In 20 the first clip adds two ``ACTIVE.LUP.1``
markers, which the second clip clears, and all else is identical. In the
other 6, which lie beside SRAM macros, sign-off's reports hold 68 ``M4.S.2``
and 111 ``M4.S.3`` markers more than ours. Sign-off's clips there also hold
the macro's LEF pins on M4, which the GDS does not (the macros are black
boxes), and the draw passed them.

At the top, 49 of the 76 windows gave identical markers, and 20 more were
identical apart from the first clip's ``ACTIVE.LUP.1`` markers, which the
second clip cleared. In the other 7 windows, 55 markers in ``GATE.S.1``,
``V4.M5.AUX.2``, ``V5.M6.AUX.2`` and ``M2.A.1`` stand in one report and not
the other. Each lies at the clip's outer edge, none touches its window, and
they come from shapes that only touch the grown window from outside, which
our clip holds, and from the tap cell that sign-off's clip adds. Sign-off's
top clips hold no LEF pins of the macros.

Windows that no draw reached
----------------------------

.. code-block:: text

   drc_windows: PASS 29 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs, 7215 in them, 1248 in the clips' margins alone; 0 windows with the latch-up rule decided on their second clip
   drc_windows: PASS 331 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs, 275299 in them, 71466 in the clips' margins alone; 100 windows with the latch-up rule decided on their second clip

Every window that no draw reached passes at both levels. At the top these
are 132 windows inside a partition instance, 160 inside an instance under
the top's M7 wiring and 39 with top-level wiring in the channels, the spine
and along the west and south edges. The latch-up rule flagged 100 of them on
their first clip (44, 55 and 1 of the three kinds), and every one of these
passed on its second clip. No other rule outside the stock rules has a
marker in any of the 331. The top's windows took 86 minutes with two decks
at a time, and the partition's two minutes.

.. list-table::
   :header-rows: 1

   * - Windows
     - r14 stand-in
     - This run
   * - top c00r00 and c00r07, which sign-off passed
     - 210 markers in 10 rules outside the stock rules
     - 0, and the same markers as sign-off's reports
   * - partition, default draw
     - 6 windows drawn five times or more, PASS
     - all 36, PASS
   * - top, default draw
     - not run
     - every third, 76, PASS
   * - partition, never drawn
     - 29, PASS, 20 stock markers counted
     - 29, PASS, 7,215 stock markers counted
   * - top, never drawn
     - 331, 7,260 markers in 38 rules, left unchecked
     - 331, PASS

The r14 script counted few stock markers in the partition because most
markers lay in cells and were read in those cells' coordinates.

Make targets and the bad inputs
-------------------------------

``make drc-windows`` takes the coverage (``make drc-coverage``) and then runs
the four checks above. The targets follow the speed grade: the layouts are
``$(CHAIN_BUILD)`` and ``$(TOP_BUILD)``, the draws lie in
``build/drc_draws$(GRADE_SUFFIX)``, and where no default draw was run apart,
the grade's own sign-off run of the level (``build/signoff/$(CHAIN_LEVEL)``
and ``build/signoff/$(TOP_LEVEL)``) stands as its default draw, so
``make drc-windows GRADE=1200`` uses that grade's layouts and draws. ``make drc-windows-case`` plants a 5 nm wide M2
wire in the partition's cell and shows the stand-in refusing it at both
levels, once in the partition's window c06r03 and once in the top's window
c31r03, over ``u_chain_2``:

.. code-block:: text

   drc_windows refuses a planted M2 wire in toa_chain:   M2.W.1: c06r03:1
   drc_windows refuses a planted M2 wire in toa_combiner:   M2.W.1: c31r03:1

What was not checked
--------------------

- The stand-in checks the GDS as drawn. Sign-off's partition clips also hold
  the SRAM macros' LEF pins on M4, and its top clips do not. The stand-in's
  clips hold them at neither level, so spacing from the routing to those pins
  in the partition's own windows that no draw reached is not checked there.
- Shapes that only touch the grown window's edge from outside are in our
  clips and not in sign-off's. They lie 0.6 um from the window, and the
  markers that they gave in the sample lie at the clip's outer edge.
- At the top, two thirds of the default draw's windows were not rerun, to
  keep the check's time down (a top window takes about 25 s).
- No window was checked by hand.

The 1.2 GHz layouts
-------------------

The grade's only draws are its sign-off runs' default draws (36 of the
partition's 121 windows, 226 of the top's 1,127), which passed. The stand-in
ran, with the commands that ``make drc-windows GRADE=1200`` gives, on the
partition's drawn windows and on all 85 that no draw reached, and at the top
on windows that no draw reached, selected by their class in the coverage
table:

.. code-block:: text

   drc_windows: PASS 36 windows of toa_chain that toa_chain_1200 drew and passed, 0 markers in 0 rules outside the 14 stock rules of 2 sign-off runs, 19840 in them, 6015 in the clips' margins alone; 19 windows with the latch-up rule decided on their second clip
   drc_windows: PASS 85 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 2 sign-off runs, 32945 in them, 7639 in the clips' margins alone; 18 windows with the latch-up rule decided on their second clip
   drc_windows: PASS 175 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 2 sign-off runs, 114349 in them, 26239 in the clips' margins alone; 21 windows with the latch-up rule decided on their second clip
   drc_windows: PASS 373 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 2 sign-off runs, 318594 in them, 83937 in the clips' margins alone; 117 windows with the latch-up rule decided on their second clip

The 175 are every never-drawn top window of the class ``top level`` (the
channels, the spine and the die's edges), and the 373 every one of the class
``partition under top wires``. The 353 never-drawn top windows
that hold only a partition's inside repeat the partition's layout, whose own
121 windows all passed, by draw or by stand-in.
They were not run at the top. The classes were selected from the coverage
table by hand, since ``make drc-windows GRADE=1200`` runs all 901 never-drawn
top windows, about three hours at this machine's load.

The partition's draws at 1.1 GHz
--------------------------------

The partition's GDS was streamed again without header timestamps, so
``make drc-coverage`` refused r14's partition draws by their SHA-256.
All 17 partition draws ran again on the current GDS
(``signoff run signoff/toa_chain.toml --only drc`` with the same seeds), none
failed, and ``make drc-windows`` then passed in full on the 1.1 GHz layouts:

.. code-block:: text

   drc_coverage: toa_chain 92 of 121 windows (76.0%) in 17 draws, 29 never drawn; drc failed in no draw
   drc_coverage: toa_combiner 796 of 1127 windows (70.6%) in 10 draws, 331 never drawn; drc failed in no draw
   drc_windows: PASS 36 windows of toa_chain that toa_chain_default drew and passed, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs
   drc_windows: PASS 29 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs
   drc_windows: PASS 76 windows of toa_combiner that toa_combiner_default drew and passed, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs
   drc_windows: PASS 331 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 14 stock rules of 27 sign-off runs

