r30 A top clock tree that the floorplan holds
=============================================

The 1.2 GHz top's clock latency moved by tens of ps between layouts that
differed only in the spine's width. We rebuilt both layouts of the grade
from the same partition views and netlist, one with the released spine of
38.448 um and one two sites narrower (38.340 um, the spine that the top's own
cell area gives, as run r26 had it). The rebuilt released layout is byte for
byte the signed-off one (final DEF, MD5), so its sign-off figures are those
of release 1.2. Each top layout takes about six minutes at four threads.

Cause
-----

The tree builder made the whole tree from the west-edge ``clk_core`` pin. It
balanced the top's registers against the partitions' clock pins, whose views
give 236 to 272 ps from pin to latest register, and so it had to make the
spine's registers wait about 270 ps behind the partition pins. It did that
with the trunk. Every top register hangs below one chain of six single
buffers that runs from the pin east to 257 um, at the spine's far side, back
west to 124 um, and east again into the spine. That chain is what moved:

.. code-block:: text

   cts: register latency, top 517.5 ps, partitions 198.2 ps from their pins        (38.448 um)
   cts: register latency, top 504.4 ps, partitions 198.2 ps from their pins        (38.340 um)
   [INFO CTS-0017]     Max level of the clock tree: 11.                            (38.448 um)
   [INFO CTS-0017]     Max level of the clock tree: 12.                            (38.340 um)
   485.75  617.06 latency                                                          (cts_latency.rpt, 38.448 um)
   450.70  573.84 latency                                                          (cts_latency.rpt, 38.340 um)
   611.73 source latency u_adder_tree.detect_tag[3]$_DFF_P_/CLK ^                  (cts_skew.rpt, 38.448 um)
   560.22 source latency u_adder_tree.power_detect$_DFF_P_/CLK ^                   (cts_skew.rpt, 38.340 um)

.. list-table:: The shared levels above the top's registers, arrival at each input at the clock tree stage and on the flow's extraction, SS
   :header-rows: 1

   * - Level
     - 38.448 um: cell, x
     - Arrival (ps)
     - 38.340 um: cell, x
     - Arrival (ps)
   * - 1, at the pin
     - BUFx16f_L, 0.7 um
     - 5.7 / 5.8
     - BUFx16f_L, 1.0 um
     - 5.8 / 6.0
   * - 2
     - BUFx12f_L, 128.4 um
     - 52.9 / 47.4
     - BUFx12f_L, 126.6 um
     - 52.2 / 44.9
   * - 3, 228 or 208 um of wire
     - BUFx12f_L, 257.4 um
     - 107.5 / 96.8
     - BUFx16f_L, 241.5 um
     - 102.8 / 87.7
   * - 4, back west
     - BUFx16f_L, 124.1 um
     - 173.2 / 159.2
     - BUFx8_L, 138.9 um
     - 157.6 / 135.9
   * - 5
     - BUFx8_L, 204.1 um
     - 227.7 / 209.3
     - BUFx8_L, 183.2 um
     - 215.0 / 186.1
   * - 6
     - BUFx8_L, 216.1 um
     - 265.5 / 245.2
     - BUFx8_L, 199.3 um
     - 253.7 / 222.5
   * - below: levels, leaf buffers
     - 5, 185
     - 517.5 / 496.3 at the registers
     - 6, 203
     - 504.4 / 477.2 at the registers

The builder made 226 core clock buffers in the one layout and 250 in the
other, and a top register's clock came over 1,077 or 1,023 um of wire on
average. The partition pins hang below the third level, through one
buffer west (124 or 139 um) or east (352 or 346 um) and a leaf buffer per
column, and reached their balance buffers at 244 to 251 ps or 237 to 249 ps.

The trunk's cells and places changed with the spine, and its arrival at the
sixth level moved by 11.8 ps at the clock tree stage and 22.7 ps on the
extracted wires. The clustering below it took the other 1.3 and -3.6 ps in
this pair. The partition pins' balance buffers only follow the top's mean:
they were chosen to it in both layouts (``u_chain_3/clk_core wants 61.7 ps``
against ``53.5 ps``), so the partitions moved with the top. Sign-off read
472.0 and 452.6 ps of mean latency at the top's registers, 19.4 ps apart.
Run r27's figures of 526 and 566 ps are in none of the flow's reports of
these layouts; the nearest move is that of the largest latency in
``cts_latency.rpt``, 43.2 ps. In trial layouts on the new trunk, the builder's
own clustering of the spine's registers came out up to 22 ps apart between
the released spine and one site more, with four or five levels.

Fix
---

The clock tree stage now builds both clocks' trunks itself. Each runs from
its west pin along the row channel to the middle of the spine (the hub, found
from the partitions' columns), with a ``BUFx16f`` at most every 125 um. At the
hub the core clock splits:

* a tap whose net holds the eight partition clock pins, which the builder
  balances by their views as before;
* a run of delay buffers (seven at 1.2 GHz, five at 1.1 GHz) to a tap for the
  top's registers, since the partitions' registers sit about 200 ps behind
  their pins. The clock gate of the history registers takes its feed from the
  run as far down as its registers can wait.

The fabric clock's registers hang on a tap behind a run of their own. The
builder works below the taps only (``clock_tree_synthesis -clk_nets``). The
timer then chooses the cells of each delay run ahead of the gate, stage by
stage, to bring the mean latency of the registers behind it to the clock's
target (``clock_core_latency``, ``clock_fabric_latency``), which takes up
whatever the builder's clusters add. Buffers ahead of the gate bring the gated
registers to the others, and the partition pins' balance buffers bring the
partitions to the top's mean. The placement estimates price the partitions'
long clock wires about 20 ps higher than extraction does, so the ECO stage
chooses the delay runs' and balance buffers' cells again on the extracted
wires. ``SPINE_EXTRA_SITES`` widens the spine for tests like this one.

Results
-------

Latencies are at SS, on the flow's extraction of the final layout unless
marked; the partitions' registers add 198.2 ps (1.2 GHz) or 166.4 ps (1.1 GHz)
to their pins. Setup is at SS and hold at FF, in ``func``, except at the clock
tree stage, whose report after setup repair (``cts: repaired``) gives both at
SS before hold repair.

.. list-table:: 1.2 GHz, in ps
   :header-rows: 1

   * - Layout
     - Before, 38.448 um
     - Before, 38.340 um
     - After, 38.448 um
     - After, 38.502 um
     - After, 38.340 um
   * - ``u_chain_0`` to ``u_chain_7`` clock pins
     - 294.5 293.3 286.6 285.9 302.4 299.3 295.8 293.6
     - 261.3 273.8 268.6 275.7 279.9 273.7 274.2 275.6
     - 298.4 297.6 299.8 300.4 298.7 297.9 299.3 300.1
     - 299.8 299.8 300.1 299.7 300.2 300.2 300.4 299.5
     - 300.5 300.2 298.4 298.7 300.7 300.3 299.0 299.3
   * - Top's registers, clock tree stage
     - 517.5
     - 504.4
     - 495.2
     - 497.0
     - 496.2
   * - Top's registers
     - 496.3
     - 477.2
     - 498.8
     - 499.3
     - 497.7
   * - All 24,538 registers
     - 492.7
     - 472.0
     - 497.4
     - 498.3
     - 497.8
   * - Top's registers, sign-off
     - 472.0
     - 452.6
     - 467.8
     - 468.5
     - 467.2
   * - ``clk_fabric`` registers, flow and sign-off
     - 309.3, 299.1
     - 291.2, 283.8
     - 314.2, 302.2
     - 320.0, 303.2
     - 310.0, 290.2
   * - Setup / hold, clock tree stage
     - -37.4 / -33.9
     - -9.3 / -30.6
     - -106.1 / -31.9
     - +4.5 / -26.5
     - -14.3 / -32.3
   * - Setup / hold, final
     - +25.6 / +15.3
     - +52.1 / +14.4
     - +38.6 / +14.1
     - +33.5 / +14.9
     - +20.7 / +15.0
   * - Setup / hold, sign-off
     - +19.9 / +14.8
     - +34.9 / +14.0
     - +31.8 / +13.9
     - +33.0 / +14.7
     - +17.0 / +13.1

.. list-table:: 1.1 GHz, in ps
   :header-rows: 1

   * - Layout
     - Before (release 1.2)
     - After
   * - ``u_chain_0`` to ``u_chain_7`` clock pins
     - 256.3 246.8 246.4 249.0 257.8 255.9 253.6 249.9
     - 258.9 258.5 261.6 261.1 259.1 258.6 261.5 261.1
   * - Top's registers, clock tree stage
     - 451.7
     - 425.7
   * - Top's registers
     - 424.5
     - 426.5
   * - All 24,538 registers
     - 419.3
     - 426.5
   * - Top's registers, sign-off
     - 399.5
     - 399.3
   * - ``clk_fabric`` registers, flow and sign-off
     - 308.7, 298.2
     - 313.6, 299.8
   * - Setup / hold, clock tree stage
     - +18.0 / -2.9
     - +74.5 / -12.4
   * - Setup / hold, final
     - +58.0 / +14.9
     - +72.9 / +14.5
   * - Setup / hold, sign-off
     - +70.3 / +14.7
     - +76.7 / +14.2

Sign-off's timing of the 1.2 GHz layout (``signoff run
signoff/toa_combiner_1200.toml --only timing -j 4``) passed its eight groups:

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.031825 hold_slack_ns=0.013882 timed_endpoints=23292 exceptions=14 excepted_endpoints=3024 max_delays_ns=10.833

The worst path is again ``cir3_valid`` into ``u_chain_3``. On the flow's
extraction one site of spine now moves the top's mean by 0.5 ps and two
sites by 1.1 ps, against 19.1 ps before, and the partition pins stay within
3 ps of each other and of the top's mean. Sign-off reads the three 1.2 GHz
layouts within 1.3 ps of each other at SS (467.2 to 468.5 ps, against 19.4 ps
before), within 5.3 ps at TT and 7.5 ps at FF (18.9 ps at FF before). The
delay runs are set at SS, and their mix of RVT and LVT cells differs between
layouts. Sign-off's extraction reads the core clock 30.5 to 31.0 ps below
the flow's in these layouts, 27.2 ps at 1.1 GHz and 26 ps in a trial layout,
so the target sets the absolute latency to within a few ps only.

The mean latency at SS stays within 5 ps of the hand-off notes' figures
(467.8 against 472.0 ps, and 399.3 against 399.5 ps). At TT and FF the core
clock reads 354.7 and 290.2 ps at 1.2 GHz (361.0 and 297.8 before) and 303.5
and 249.0 ps at 1.1 GHz (304.0 and 249.8), since more of the tree is now in
cells. The fabric clock reads 302.2 and 299.8 ps at SS (299.1 and 298.2
before). Its single delay stage at 1.2 GHz could not reach the target in the
narrower layout (``eco: delay run of BUFx4_ASAP7_75t_R, 1508 registers at
310.5 ps for 315.5 ps``), so its sign-off latency still moved by 13.0 ps
across the three layouts (15.3 ps for the two spines before).

What was not checked
--------------------

* Only sign-off's timing groups were run, not whole sign-off runs with
  ``--record``, and not ``make check-flat-timing``, the boundary report, the
  hand-off views, the drop report or the DRC windows on these layouts.
* At 1.1 GHz the partitions' clock pins take the fastest balance buffer, so
  the core clock's target there cannot come lower without leaving the
  partitions' registers behind the top's.
* The hand-off notes (Clocks) still describe one balance buffer a pin and the
  old TT and FF insertion delays.
* The clock tree stage's own setup figure at 1.2 GHz read -106.1 ps on
  ``res_data[3]``, a path that the later stages repair; its cause was not
  traced.
