r03 Partition from placement to sign-off
========================================

The partition was taken from detailed placement through the clock tree, hold
repair, routing on M2 to M6, an ECO on the routed database and the GDS merge,
then signed off whole.

Clock tree
----------

The first tree hung the SRAM clock pins on the nearest register leaf, which
clocked the macros at 440 ps against 170 to 196 ps for the registers and
opened hold misses on every macro output path. We now take the SRAM clock pins
off before the tree and give each facing pair its own ``BUFx12f`` leaf buffer at
the head of its pin channel. Latency is 170 ps, skew 26.6 ps.

Port buffers
------------

The first timing run failed ``electrical``, since five inputs (``buf_release``,
``cal_we``, ``cir_valid``, ``cmd_valid``, ``rst_core_n``) met logic with no
buffer. Detailed placement now buffers every input.

Static drop
-----------

The first whole run failed the drop limit::

   FAIL ir drop/VDD: 0.83171 % (at most 0.8), 5.82 mV

The worst point was at the head of the first SRAM pair, where the macros' M4
supply pins were crossed by too few M5 straps. Halving the M5 strap pitch over
the macros from 5.4 to 2.7 um put three straps over each SRAM, and the drop
fell to 0.20% on both rails.

Result
------

The last whole run on commit d645392 gave SIGNOFF PASS::

   PASS  slack        36 of 36 items passed
     setup/func/SS   0.023373 ns
     hold/func/FF    0.015408 ns
   PASS  clocks       10 of 10 items passed
     slew/func/TT    27.828 ps (at most 60)
   PASS  ir           2 of 2 items passed
     drop/VDD        0.19986 % (at most 0.8)
   PASS  routing      6 of 6 items passed, 0 violations
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      28 of 30 caught, control 19 of 20
   PASS  power        43.38 mW on the run test=workload, TT
   SIGNOFF PASS toa_chain: 27 passed

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - placed
     - +39.6
     -
     - 19,952
   * - clock tree
     - +16.9
     - -19.8
     -
   * - hold repair
     - +16.9
     - +10.9
     - 20,260
   * - global route
     - +8.3
     - +7.5
     -
   * - final, extracted
     - +17.5
     - +15.6 (FF)
     - 20,551

The setup margin of 23 ps is small. The rtl check proves 1,243 of 8,114
compare points only by random simulation, which it accepts with a note. The
kit's DRC deck reports markers only in rules that a stock block breaks too,
which sign-off does not judge.
