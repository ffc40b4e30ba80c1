r14 Sign-off DRC over further draws of windows
==============================================

On ASAP7 the sign-off command's ``drc`` check runs the flow's KLayout deck on a
random draw of 10 um windows, 36 of the partition's 121 and 226 of the top's
1,127 in each run. Release 1.0 passed on the default draw, and an earlier
run at ``--seed 11`` passed on another, so each layout had been checked on a
fifth to a third of its area. We ran further draws of ``--only drc`` on the release
layouts, read back which windows each draw checked, and list what the windows
that no draw reached hold. No draw found a marker in a judged rule.

Layouts
-------

Every draw ran on the layouts below, which did not change in content from the
first draw to the last. The DEFs are those of release 1.0. The report of every
draw lists these GDS and DEF files with the same SHA-256 as the release's own
sign-off runs, and ``scripts/drc_coverage.py`` refuses a draw whose report
lists other files than the ones it is given.

.. list-table::
   :header-rows: 1

   * - File
     - MD5
     - SHA-256, first 16 digits
   * - ``build/toa_chain/final.def``
     - ``306a0d91a7ccff9c38084f257d0bbd18``
     - ``238145dc14865c21``
   * - ``build/toa_chain/final.gds``
     - ``5ca9f77a5ed171a59608b60aa1b9972d``
     - ``b313be2be374a3db``
   * - ``build/toa_combiner/final.def``
     - ``b3fbfe9abf5cb5644d949f0b83fc226d``
     - ``3dc5f0fc8f145b5f``
   * - ``build/toa_combiner/final.gds``
     - ``58d0b5fcef54df9d8d540f80d035df34``
     - ``64de2ad9d6ea0c3b``

How the draws ran
-----------------

Each draw is ``signoff run signoff/LEVEL.toml --only drc --seed N -j 4 --out
build/drc_draws/LEVEL_sN`` from the checkout's root (no ``--seed`` for the
default draw), with two draws at a time beside other work on the machine.
``make -f scripts/drc_coverage.mk -j 2 drc-review`` repeats every draw whose
layouts have changed in content since it ran, then tabulates the coverage.
``drc-coverage`` alone tabulates the draws that have finished.

A draw leaves one clip (``windowN.gds``) in its ``drc/`` folder for each window
that the deck ran on. The windows split the layout's bounding box evenly into
``ceil(size / 10 um)`` columns and rows, which gives 9.779 x 9.475 um in the
partition and 9.855 x 9.768 um at the top. The top's bounding box reaches
23 nm above the DEF's die, and the grid follows the bounding box. A clip holds
every shape that touches its window grown by 0.6 um. We place each clip by its
routing vias (V1 to V8): their count in the clip must equal the count in the
full layout in exactly one window so grown, or the script fails. This held for
every clip of every draw. ``drc-coverage-case`` shows the script failing on a
clip moved by half a window. Windows are named ``cCCrRR`` by column and row,
counted from the die's lower left corner.

The default draws of both levels checked the same windows as the release's
own runs, with the same 20,715 and 182,022 STOCK markers, and seed 11 gave the
22,327 and 183,871 markers of the earlier runs.

Draws
-----

Minutes are from the start of the command to its report.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - New
     - Covered so far
     - Judged markers
     - STOCK markers
     - Minutes
   * - partition
     - default
     - 36
     - 36
     - 36 (29.8%)
     - 0
     - 20,715
     - 6.3
   * - partition
     - 11
     - 36
     - 18
     - 54 (44.6%)
     - 0
     - 22,327
     - 6.5
   * - partition
     - 101
     - 36
     - 7
     - 61 (50.4%)
     - 0
     - 20,934
     - 5.7
   * - partition
     - 102
     - 36
     - 5
     - 66 (54.5%)
     - 0
     - 22,681
     - 6.5
   * - partition
     - 103
     - 36
     - 5
     - 71 (58.7%)
     - 0
     - 21,664
     - 5.8
   * - partition
     - 104
     - 36
     - 4
     - 75 (62.0%)
     - 0
     - 21,132
     - 5.3
   * - partition
     - 105
     - 36
     - 2
     - 77 (63.6%)
     - 0
     - 22,400
     - 7.4
   * - partition
     - 106
     - 36
     - 2
     - 79 (65.3%)
     - 0
     - 22,464
     - 6.1
   * - partition
     - 107
     - 36
     - 1
     - 80 (66.1%)
     - 0
     - 22,653
     - 6.3
   * - partition
     - 108
     - 36
     - 0
     - 80 (66.1%)
     - 0
     - 22,582
     - 6.1
   * - partition
     - 109
     - 36
     - 2
     - 82 (67.8%)
     - 0
     - 21,884
     - 6.8
   * - partition
     - 110
     - 36
     - 1
     - 83 (68.6%)
     - 0
     - 22,454
     - 6.4
   * - partition
     - 111
     - 36
     - 3
     - 86 (71.1%)
     - 0
     - 21,885
     - 5.7
   * - partition
     - 112
     - 36
     - 1
     - 87 (71.9%)
     - 0
     - 22,637
     - 5.7
   * - partition
     - 113
     - 36
     - 3
     - 90 (74.4%)
     - 0
     - 21,583
     - 5.1
   * - partition
     - 114
     - 36
     - 1
     - 91 (75.2%)
     - 0
     - 21,351
     - 5.0
   * - partition
     - 115
     - 36
     - 1
     - 92 (76.0%)
     - 0
     - 21,859
     - 5.3
   * - top
     - 101
     - 226
     - 226
     - 226 (20.1%)
     - 0
     - 178,871
     - 30.4
   * - top
     - 102
     - 226
     - 110
     - 336 (29.8%)
     - 0
     - 179,895
     - 30.4
   * - top
     - 103
     - 226
     - 83
     - 419 (37.2%)
     - 0
     - 179,185
     - 27.8
   * - top
     - 104
     - 226
     - 75
     - 494 (43.8%)
     - 0
     - 177,978
     - 27.8
   * - top
     - 105
     - 226
     - 74
     - 568 (50.4%)
     - 0
     - 179,778
     - 47.0
   * - top
     - 106
     - 226
     - 55
     - 623 (55.3%)
     - 0
     - 180,738
     - 25.8
   * - top
     - 107
     - 226
     - 44
     - 667 (59.2%)
     - 0
     - 180,059
     - 28.9
   * - top
     - 108
     - 226
     - 60
     - 727 (64.5%)
     - 0
     - 183,620
     - 46.7
   * - top
     - default
     - 226
     - 33
     - 760 (67.4%)
     - 0
     - 182,022
     - 27.0
   * - top
     - 11
     - 226
     - 36
     - 796 (70.6%)
     - 0
     - 183,871
     - 27.8

Every draw ended in ``SIGNOFF PARTIAL`` with its ``drc`` check passed. A
partition draw took 5.0 to 7.4 minutes and a top draw 25.8 to 47.0 minutes
(32.0 on average). The two longest top draws, seeds 105 and 108, ran while the
machine's load rose above 26.

The draws are not uniform over the die. Windows with many cells come up again
and again. In the partition each of the 50 windows with 250 or more cells was
drawn 6 to 15 times in the 17 draws (10.0 on average), while one of the 16
windows under the macros, which hold no cells, was drawn once and the others
never. At the top the draws favour the windows that hold top cells and
wiring, in the spine, the channels and along the edges. These are 328 of the
1,127 windows, and 151 of the 226 windows of seed 101. Further draws
therefore add few windows, and the partition gained 0 to 3 new windows a draw
after its eighth.

Coverage
--------

.. code-block:: text

   drc_coverage: toa_chain 92 of 121 windows (76.0%) in 17 draws, 29 never
       drawn; drc failed in no draw
   drc_coverage: toa_chain 117 of 121 windows (96.7%) with the 10 draws of the
       top, where 102 lie wholly inside drawn windows of an instance
   drc_coverage: toa_combiner 796 of 1127 windows (70.6%) in 10 draws, 331
       never drawn; drc failed in no draw

In the partition, 92 of its 121 windows (76.0%) were checked in its own draws.
A further 25 lie wholly inside windows that a top draw checked, in at least
one of the eight placed instances, so 117 of 121 (96.7%) were checked at one
level or the other. A window checked at the top is checked with the top's
wiring above it and in the instance's orientation, by the same deck.

At the top, 796 of 1,127 windows (70.6%) were checked by the ten draws. The
eight new seeds alone checked 727 (64.5%).

Windows that no draw reached
----------------------------

The script sorts each window by what the DEF places in it. At the top a
window is ``partition`` when 99% or more of it lies in one partition instance
and it holds no top cell or pin, ``partition under top wires`` when such a
window also has top signal wiring, and ``top level`` otherwise. Every window
has the top's supply mesh (M8 and M9) over it.

.. code-block:: text

   never drawn, partition: 132 windows, c01r15 c01r17 c02r16-r18 c02r20-r21
       c03r13 c03r15 c03r18 c03r21-r22 c04r13 c04r16 c04r18 c04r22 c05r19
       c06r13 c06r16 c07r13 c07r16 c07r20 c08r13 c08r15 c08r18-r19 c08r21-r22
       c09r17 c09r20 c09r22 c10r13 c10r20-r22 c12r13 c12r18 c13r13 c13r16
       c13r18-r21 c14r13 c14r19-r21 c15r17-r18 c15r21 c16r14-r15 c16r17 c16r20
       c17r14-r17 c17r22 c18r14-r15 c18r19 c19r14 c19r21-r22 c20r17 c20r21-r22
       c21r14 c27r04-r05 c27r07 c27r20 c28r15-r18 c28r20 c29r13 c29r16
       c29r21-r22 c30r13 c30r19 c31r18 c31r20 c32r14 c32r16 c32r20 c33r13
       c33r16 c33r19-r20 c34r13 c34r15 c35r14 c35r17 c35r20 c36r14-r15
       c36r19-r20 c36r22 c39r14-r15 c39r18 c40r14-r15 c40r20 c41r18-r19 c42r13
       c42r20 c42r22 c43r17 c44r13 c44r19-r20 c45r17 c45r21-r22 c46r14 c46r18
       c47r13 c47r15-r17 c47r19 c48r14 c48r16-r17 c48r21
   never drawn, partition under top wires: 160 windows, c01r02-r03 c01r06
       c01r09-r10 c02r02-r04 c02r08-r09 c03r01-r03 c03r08-r10 c04r10 c05r08
       c05r10 c06r02-r03 c06r05-r06 c06r08-r10 c07r01 c07r03 c07r06 c07r10
       c08r02-r03 c08r07-r08 c08r10 c09r01 c09r04-r06 c10r01 c10r05-r06 c10r08
       c12r02-r03 c12r05 c12r08-r10 c13r05-r07 c13r10 c14r01 c14r04 c14r06-r07
       c15r04 c15r09-r10 c16r04 c16r09 c17r02 c17r04 c17r07-r08 c18r02-r05
       c19r01 c19r09 c20r02 c20r06 c20r08-r10 c21r01-r02 c21r06 c21r09
       c28r03-r04 c28r06 c28r09 c29r01-r02 c29r05 c30r02 c30r08-r09 c31r03
       c31r05 c31r07 c31r10 c32r02 c32r05-r06 c32r10 c33r02 c33r06 c33r09
       c34r03 c34r05-r08 c34r10 c35r01 c35r04-r05 c35r07 c36r04 c36r06-r08
       c36r10 c39r02-r03 c39r05 c40r01 c40r03-r06 c40r08 c41r05-r08 c41r10
       c42r01 c42r05 c42r08-r10 c43r04-r06 c43r09 c44r02 c44r04-r05 c44r07
       c44r09 c45r06 c45r08 c45r10 c46r02 c46r06-r07 c46r09 c47r01-r02
       c47r08-r09 c48r01 c48r03 c48r09-r10
   never drawn, top level: 39 windows, c00r05-r06 c00r08-r09 c00r16 c09r12
       c11r02-r05 c11r09 c11r17 c11r19-r20 c22r17 c24r18 c24r22 c25r19 c25r22
       c26r19-r20 c37r01 c37r07 c37r10 c37r13 c37r20-r21 c38r02 c38r04-r09
       c38r14-r15 c42r12 c43r12 c47r00

The 292 ``partition`` and ``partition under top wires`` windows hold only
the inside of a partition instance. The wiring over the second kind is the
top's M7 alone (the estimator buses run north over the south row on M7), 2 to
28 segments a window. The inside of the partition is the same cell
in every instance, and 117 of its windows were checked at one level or the
other, as above.

The 39 ``top level`` windows hold top-level wiring or cells. By the
partitions' placements in the top DEF they lie in these places:

.. list-table::
   :header-rows: 1

   * - Place
     - Windows
     - What they hold
   * - west edge strip, 2.16 um wide, beside ``u_chain_0`` and ``u_chain_4``
     - c00r05-r06 c00r08-r09 c00r16
     - fill and taps, 36 M7 and 4 lower-metal top wire segments, no top cell or pin
   * - column channel between ``u_chain_0`` and ``u_chain_1``, and ``u_chain_4`` and ``u_chain_5``
     - c11r02-r05 c11r09 c11r17 c11r19-r20
     - fill and taps, 12 M7 and 17 lower-metal segments, one top cell
   * - row channel
     - c09r12 c42r12 c43r12
     - five top cells, fill and taps, 289 top signal segments on M1 to M7
   * - spine, north part
     - c22r17 c24r18 c24r22 c25r19 c25r22 c26r19-r20
     - mostly fill and taps (16,972), four top cells, 52 top signal segments
   * - column channel between ``u_chain_2`` and ``u_chain_3``, and ``u_chain_6`` and ``u_chain_7``
     - c37r01 c37r07 c37r10 c37r13 c37r20-r21 c38r02 c38r04-r09 c38r14-r15
     - fill and taps and 26 M7 segments, where the c38 windows hold only the channel's east 0.8 um
   * - south edge
     - c47r00
     - 12 south-edge pins, 12 top cells, 413 top signal segments

``build/drc_draws/toa_combiner_coverage.csv`` lists every window with the
draws that checked it, its class, its share in each instance, its top signal
and supply wiring by layer and its cells and pins.

The partition's windows that no draw at either level reached are c01r01 and
c06r03, which hold 13 and 9 cells with fill and taps, and c05r03 and c08r02,
which lie under macros and hold only M5 and M6 signal wires and the supply
grid. Those that its own draws never reached are these:

.. code-block:: text

   never drawn, fill and taps only: 6 windows, c00r04 c00r06 c00r09 c10r02-r04
   never drawn, logic: 8 windows, c00r05 c00r10 c01r00-r01 c03r02 c04r03 c06r03
       c09r00
   never drawn, no cells: 15 windows, c00r00-r03 c02r00-r01 c02r03 c05r00-r03
       c08r00-r03

Markers
-------

No draw has a marker in a judged rule, so there is nothing to trace or to
fix. The STOCK markers, which sign-off counts as ``drc_stock_markers`` and does
not judge, fall in these rules in each draw:

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition, per draw
     - Top, per draw
   * - ``GATE.S.1``
     - 22 in 5 draws
     - 88 to 143
   * - ``LIG.LISD.S.7``
     - 8 to 24
     - 44 to 76
   * - ``LIG.S.4-5``
     - 1,344 to 1,564
     - 7,155 to 7,689
   * - ``M1.S.2``
     - 1,356 to 1,575
     - 7,175 to 7,716
   * - ``M4.S.3``
     - 17 to 32
     - 66 to 100
   * - ``M4.S.4``
     - 3 to 14
     - 25 to 46
   * - ``M4.S.5``
     - 1,007 to 1,197
     - 3,928 to 4,434
   * - ``M5.S.5``
     - 266 to 372
     - 939 to 1,162
   * - ``V0.S.1``
     - 2 to 7
     - 13 to 22
   * - ``V2.M3.AUX.2``
     - 3,868 to 4,296
     - 15,980 to 16,986
   * - ``V4.M5.AUX.2``
     - 8,077 to 8,822
     - 37,689 to 39,238
   * - ``V5.M6.AUX.2``
     - 4,512 to 5,190
     - 23,137 to 24,991
   * - ``V6.M7.AUX.2``
     - none
     - 42 to 75
   * - ``V7.M8.AUX.2``
     - none
     - 80,256 to 82,122
   * - all STOCK rules
     - 20,715 to 22,681
     - 177,978 to 183,871

``GATE.S.1`` came up in 5 of the 17 partition draws, with 22 markers each
time. No marker line repeats within a draw's ``violations.txt`` (checked on
seed 101 at both levels).

Windows that no draw reached
----------------------------

Since more draws would add few windows, ``make drc-windows``
(``scripts/drc_windows.py``) runs the flow's KLayout deck of the platform on
each partition window that no draw reached. It clips the window, grown by
0.6 um, from the final GDS, and counts only markers that lie wholly inside
the window, since the clip cuts shapes at its edge and the deck marks the
cuts. A marker counts against the check unless its rule is one in which the
sign-off draws' own markers lie. It first runs on six windows that five or
more draws checked, where it must agree with sign-off, and then on the 29:

.. code-block:: text

   drc_windows: PASS 6 windows of toa_chain that sign-off passed, 0 markers in 0 rules outside the 12 stock rules of 17 sign-off runs, 128 in them, 4555 in the clips' margins not counted
   drc_windows: PASS 29 windows of toa_chain that no draw reached, 0 markers in 0 rules outside the 12 stock rules of 17 sign-off runs, 20 in them, 2804 in the clips' margins not counted

``make drc-windows-case`` shows it refusing a layout with a 5 nm wide M2
wire planted in window c06r03 (``M2.W.1``). With it every window of the
partition has been checked once, 92 by sign-off and 29 by the stand-in. The
item stays in ``signoff/pending`` with a reason that starts with ``tool:``.

At the top the same approach does not stand in. On the top's 331 windows
that no draw reached it found 7,260 markers inside the windows in 38 rules
outside the draws' rules (front-end rules such as ``WELL.GATE.EX.1`` and
``LIG.GATE.AUX.1``, and ``V8.W.1``), and on two top windows that sign-off's
draws had passed (c00r00 and c00r07) it found 210 such markers as well. The
stand-in therefore disagrees with sign-off at the top, where our clips of the
partition instances and the M8 and M9 mesh differ from sign-off's, which
keep every shape that touches the window whole. That cause was not traced
further, and the top's 331 windows stay unchecked.

What was not run
----------------

- No window was checked by hand.
- The top's 331 windows that no draw reached are not checked, as above.
