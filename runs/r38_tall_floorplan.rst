r38 Tall derivative: floorplan and placement
============================================

The tall derivative ``toa_combiner_tall`` puts the eight released 1.1 GHz
partitions in two columns of four rows with the spine between the columns
(the specification's Derivative section). This run covers the floorplan, the
chain-to-row assignment, the spine's width and the placement judgement before
routing. The flow is ``make top TOP_LEVEL=toa_combiner_tall`` at eight
threads; trials ran the same stage scripts with one setting changed, in build
folders of their own, and were judged on a global route of the placed
database (``-allow_congestion``) and, where they got that far, on the route
stage.

Floorplan as built
------------------

.. code-block:: text

   die 265.302 x 443.340 um, partition 107.568 x 104.220 um, spine 48.006 um, own cell area 3019.2 um2
   die: spine by density 19.458 um, floor 48.000 um, pin row of 136 pins 19.408 um
   bumps: 17 rows at 23.97 and 24.93 um, 11 columns at 24.93 um; VDD 94 bumps and 1196 points, VSS 93 bumps and 1084 points

The die is 117,619 um2, over the outline's goal of 110,000 um2 by 6.9%, and
265.3 um wide, over the project's bound of 250 um. Both misses follow from
the spine's width, which routing sets (below), and both stay open.

Spine width
-----------

The spine is the only path up the die for the top's own logic. On the
released top the widest cut across that logic holds 2,478 nets, through a
region 50 um wide (spine and column gaps); on the tall die the same logic
gave cuts of up to 2,639 nets across the spine alone. The first floorplan took
the spine at its density width (the script's floor of 20 um) and failed at
the route stage with 125,864 gcell edges of overflow: 4,225 nets had to cross
the spine beside row 1, where the router counted 2,356 tracks. Half-perimeter
wire of the top's own nets came to 464,000 um against the released top's
228,000 um, and its vertical part to 729,000 um against 312,000 um.

.. list-table:: Trials on the spine (overflow of the placement's global route, gcell edges)
   :header-rows: 1

   * - Attempt
     - Spine
     - Overflow
     - Why it fell short
   * - Density width, first assignment, 11.88 um middle channel
     - 20.034 um
     - 125,864 (route stage)
     - The logic's cut needs twice the spine's vertical tracks
   * - Widest within the area goal, densities 0.45 to 0.95
     - 26.4 um
     - 58,605 to 78,529
     - Lower density spread the logic along the spine and lengthened its wires; higher packed it
   * - The same, the 2,208 coefficient registers held in the spine's upper end
     - 26.4 um
     - 202,089
     - Their read and load multiplexers stayed in the middle, so every leaf net crossed (a cut of 4,534 at the region's edge)
   * - Widest within the 250 um bound, 5.94 um channels
     - 32.6 um
     - 11,716 to 28,414
     - Density 0.65 and 0.8 and stronger cell inflation for routability (target 0.7 and 0.5) all left it over
   * - Pair assignment (below), 8.1 um row channels, density 0.8
     - 38 and 40 um
     - 1 and 0
     - The logic packed at 68 to 70% into the spine beside rows 0 and 1; detailed routing left 16,608 violations at 40 um
   * - 40 um, density 0.65 to 0.75, or a partial blockage holding the spine to 45 or 55%
     - 40 um
     - route stage refused (3,973 to 4,300 nets across 4,646 tracks beside row 1)
     - Spread over the whole height, the logic took 1,588 hold buffers near the middle and detailed routing left 10,444 violations
   * - Density 0.65
     - 44 um
     - 0
     - Routed with no violation and met timing, but the ECO stage left 23 pins over the slew limit near the spine's middle (up to 0.60 ns against 0.32 ns). Every further repair there (repair_design after the ECO route with margins of 0, 15 and 40%, a 20% margin in the ECO's own repair, a 30% margin on the route stage's global routes, stronger drivers in place) left detailed routing with 1,583 to 8,310 violations, and an 11.88 um middle channel left 8 pins over
   * - Density 0.65
     - 48 um
     - 0
     - Routed with no violation; after the ECO stage no pin over its slew limit, and the flow's final setup +43.0 ps: the released layout

Chain-to-row assignment
-----------------------

The first assignment gave the far rows (2 and 3) the chains whose buses
stand over their impulse-response pins (0, 4, 3 and 7), as the plan's review
asked. The adder tree then summed partners 230 um apart (chains 0 and 1,
2 and 3, and so on), and those pair sums missed by up to 135 ps at placement
(38 um spine). Each row pair now holds two partners: rows 0 and 1 hold chains
0 to 3 and rows 2 and 3 chains 4 to 7, so each quad sum meets in one channel.
Chains 4 and 7 still have their buses over their pins; chains 5 and 6 jog
about 55 um in the row 0-1 channel.

Placement judgement
-------------------

Placement is timed at SS with scan flops, clock gates, 5% OCV and the
specification's uncertainty, with the partitions' clock pins at the arrival
that the released top's tree gave them against the registers' mean
(``place_partition_clock_pins``: -201.0 ps early, -167.6 ps late, which is
-49.8 and +30.3 ps over the view's own clock tree path). With ideal clocks
alone the timer puts a pin only its view's clock tree path ahead (151 ps
early, 198 ps late), so paths into a partition would read some 50 ps better
than behind the tree. Worst setup at placement: +23.2 ps (TNS 0), on a
global route with no overflow. Every estimator path, from
``build/toa_combiner_tall/logs/report_place.log`` and, after the tree on the
clock tree stage's trial route, ``cts_boundary.rpt``:

.. list-table:: Estimator paths, worst setup slack at SS (ps)
   :header-rows: 1

   * - Chain
     - Row
     - valid, placed / after tree
     - data, placed / after tree
     - ready, placed / after tree
   * - 0
     - near
     - +95.3 / +96.5
     - +135.2 / +106.5
     - +183.1 / +156.7
   * - 1
     - near
     - +94.5 / +53.1
     - +112.3 / +94.6
     - +164.1 / +117.3
   * - 2
     - near
     - +85.5 / +42.7
     - +86.2 / +82.8
     - +180.0 / +154.8
   * - 3
     - near
     - +72.5 / +53.6
     - +96.8 / +85.0
     - +216.4 / +178.3
   * - 4
     - far
     - +72.0 / +38.3
     - +110.9 / +51.6
     - +134.9 / +121.3
   * - 5
     - far
     - +48.8 / +17.6
     - +98.5 / +26.7
     - +119.7 / +57.8
   * - 6
     - far
     - +48.7 / +9.0
     - +107.4 / +29.6
     - +153.8 / +134.2
   * - 7
     - far
     - +64.1 / +45.5
     - +113.2 / +42.4
     - +112.3 / +67.9

After the tree the partitions' clock pins arrive at 246.5 to 264.5 ps and the
worst path of the trial route reads -6.7 ps, which the route stage's repair
takes up (r39).

The far rows' inputs lose 18 to 60 ps to the tree, more than placement
foresaw, since the capture clock at a far partition's pin comes early
against the mean; the near rows lose up to 43 ps. Each bus to a far row takes a repeater (BUFx12f) in the row
0-1 channel and one in the 5.94 um channel at its pin, and repair's buffers
between the far channel and the pin are removed (528 repeaters put in, 1,352
buffers removed), so no wire runs over more than one partition. The trial
route after the tree is not the last word: the route stage repairs on its
global routes, and sign-off's timing passed every path (r39).

After the tree the flow's own report first read these paths 90 to 120 ps
worse: the constraints, read before the wires, took a spare flop as the
budgets' reference register, and the routed spare tree clocks it 100 ps late.
``report_cts.tcl`` reads the constraints again after the wires; the flow's
stage scripts keep their released order, so their logs read the far rows
pessimistically (on the 44 um trial the finish stage read -39.7 ps on
``cir5_valid``, where sign-off passed every path).

Pictures
--------

``runs/toa_combiner_tall_placed.png`` is the placed layout. The spine holds
the top's logic from the south margin to about row 2; the spare groups stand
in every row.

Not done
--------

- Congestion was read from the global router's reports and our own binning
  of them; no congestion picture is committed.
- The trials' build folders are not kept; their figures above are from their
  logs.
