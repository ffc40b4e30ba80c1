Hand-off and integration notes
==============================

``toa_combiner`` is delivered as one hardened block that holds its eight
``toa_chain`` partitions and 64 SRAM macros. These notes are for the team that
places it in the access point's baseband. The ports and the register map are
in the interface document, the behaviour in the specification, and the macro
instances in the memory map.

The figures below come from run r06 (layouts of commit 8fa3fd8, SIGNOFF PASS at
both levels) and, for mutants, run r07. Figures that rest on the SRAM model are
marked as estimates (see `SRAM model`_).

Package
-------

.. check against flow/handoff

``make handoff`` writes ``build/handoff/`` with one set of views for each
level, ``toa_chain`` and ``toa_combiner``, and a manifest that names the commit
they were built from. Each Liberty view is written in a session of its own, at
that one corner alone.

.. check against flow/handoff

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Contents
     - How it is made
   * - GDS
     - Full layout of the level
     - The routed DEF merged with the kit's cell layouts. The top's GDS also
       holds the partition's GDS. The kit has no layout of
       ``fakeram7_256x32``, which stays an empty cell.
   * - LEF
     - Abstract of the level
     - Outline and edge pins, the grid's top straps as supply pins, and every
       layer in use blocked over the die.
   * - Liberty
     - Slow, typical and fast, of the ``func`` mode
     - From the extracted parasitics and the ``func`` constraints with the
       ``set_driving_cell`` lines removed, so that no arc from a port, the
       clock port's included, carries the driving cell's delay.
   * - Verilog
     - Final netlist, and a copy with supply connections
     - Written from the finished database without taps and fill.
   * - SPEF
     - SS, TT and FF
     - Sign-off's own extraction of the final layout.
   * - SDC
     - ``func`` and ``shift``
     - The constraints of each mode as sign-off reads them.
   * - Timing reports
     - Each mode at each corner
     - Sign-off's timing runs.
   * - IR reports
     - ``VDD``, ``VSS`` and their sum over both levels
     - Sign-off's static drop at each level, and the project's drop sum.
   * - Manifest
     - Commit and file list
     -

Note that sign-off extracts the slow and the fast corner with one set of RC
rules, so the SS and FF parasitics carry the same wiring.

.. list-table:: Timing at hand-off
   :header-rows: 1

   * - Figure
     - ``toa_chain``
     - ``toa_combiner``
     - Flat over both levels
   * - ``func`` setup at SS
     - +32.5 ps (r06)
     - +52.5 ps (r06)
     - +2.2 ps (r06)
   * - Hold at FF
     - +14.0 ps (r06, estimate)
     - +13.9 ps (r06)
     - +14.4 ps (r06)

The top's own run times the partitions by their Liberty views. Flat timing
across the hierarchy is the project's check (``make check-flat-timing``), and
its closest paths are the partitions' scan outputs to the west edge.

Clocks
------

Both clocks enter on the west edge at the row channel. The constraints take
``BUFx4_ASAP7_75t_R`` as their driver.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - Partitions and all top logic but the AHB slave and register file
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``
     - 100 MHz
     - AHB slave, register file, fabric side of the snapshot

The insertion delay below is sign-off's mean clock arrival at the top's own
registers on the extracted layout. The port budgets count from it, so the
chip's tree should take it as the block's latency.

.. list-table:: Insertion delay (r06)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 410 ps
     - 309 ps
     - 251 ps
   * - ``clk_fabric``
     - 268 ps
     - 204 ps
     - 168 ps

The partitions' registers hang below their own ``clk_core`` pins, which add
171 ps at SS, 124 ps at TT and 99 ps at FF (r06). At the clock tree stage the
top's tree put the eight partition pins at 241 to 250 ps at SS (r06). With the
partition's own 171 ps that places their registers at about 412 to 421 ps,
against the top's mean of 410 ps, an estimate that joins two stages.

.. list-table:: Skew left by the top's tree (r06)
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``clk_fabric``
     - Source
   * - Port registers, ``func``, SS / TT / FF
     - 9.3 / 10.7 / 10.8 ps (at most 45.5)
     - 5.1 / 5.1 / 9.8 ps (at most 125)
     - sign-off, check clocks
   * - Port registers, ``shift``, SS / TT / FF
     - 13.5 / 11.4 / 12.0 ps (at most 500)
     - 5.1 / 5.1 / 9.8 ps (at most 500)
     - sign-off, check clocks
   * - Worst setup skew, extracted, SS
     - 193.4 ps
     - 107.0 ps
     - flow's final skew report
   * - Latency spread at the clock tree stage, SS
     - 379 to 528 ps
     - 287 to 344 ps
     - flow's clock tree latency report

The worst core pair in the final skew report runs from an adder-tree register
(430.4 ps) to the clock pin of the detector's history gate (232.5 ps). A clock
gate's pin sits ahead of the registers it feeds, so that figure is the gate's
own place in the tree, not the spread between registers. The fabric pair is
two register-file registers at 278.7 and 230.6 ps. Both figures include the
setup uncertainty (27.3 and 75 ps) less CRPR (31.8 and 16.1 ps). The clock
tree stage's spread is taken with early and late derates and without CRPR,
before routing. Sign-off's skew figure over the top's own registers is
27.7 ps, and the worst clock-pin slew is 29.7 ps at TT against 60 ps (r06).

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers in
every mode and corner. Every minimum delay is 0. The constraints drive inputs
with ``BUFx2_ASAP7_75t_R`` and load outputs with 10 fF.

.. list-table:: ``func``
   :header-rows: 1
   :widths: 18 40 12 15 15

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Impulse response, k = 0 to 7
     - ``cir{k}_valid``, ``cir{k}_data[63:0]`` in, ``cir{k}_ready`` out
     - ``clk_core``
     - 360 ps
     - 360 ps
   * - Result
     - ``res_ready`` in, ``res_valid``, ``res_data[47:0]`` out
     - ``clk_core``
     - 450 ps
     - 450 ps
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp`` out
     - ``clk_fabric``
     - 1.25 ns
     - 1.1 ns
   * - Scan and test, core
     - ``scan_en``, ``test_mode``, ``scan_in[34:0]`` in, ``scan_out[34:0]``
       out
     - ``clk_core``
     - 360 ps
     - 450 ps
   * - Scan, fabric
     - ``scan_in[35]`` in, ``scan_out[35]`` out
     - ``clk_fabric``
     - 360 ps
     - 450 ps
   * - Resets
     - ``rst_core_n``, ``rst_fabric_n``
     - none
     - at most 909 ps to the synchronizer, no hold check
     -

In ``shift`` every port has 3 ns in and out (30% of the 10 ns period) on the
clock of its domain. The core ports, ``rst_core_n`` and chains 0 to 34 are on
``clk_core``, and the AHB ports, ``rst_fabric_n`` and chain 35 on
``clk_fabric``.

The reset pins are asynchronous. Their wire to the synchronizer's first stage
is held to one core period, so a reset edge is seen at most one cycle late.

Resets
------

Both resets are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in its own domain. They may be asserted and released at
any time and independently. The other domain keeps running through a reset of
one domain alone.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Behaviour
   * - ``rst_core_n``
     - 24 ``clk_core`` cycles, with both clocks running
     - Every ``cir{k}_ready`` falls two core edges after the first edge that
       samples the pin low, and ``res_valid`` one edge later. A measurement
       in progress is abandoned without a record, the snapshot request is
       withdrawn and the sequence number restarts at 0. The core runs again,
       and ``cir{k}_ready`` rises, three edges after the first edge that
       samples the pin high.
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles
     - ``ahb_hreadyout`` is low from one fabric edge after the first edge that
       samples the pin low. A transfer that completes at that edge is
       performed, and one caught by the reset is not. The staging and
       committed calibration return to their reset values, and a snapshot in
       flight is discarded and retried after release. No measurement starts
       until a snapshot has completed after release.

The core reset's minimum covers the synchronizer, the reset register, the
clock gates' latches and two edges at every gated register, and lets the
fabric side drop its acknowledge before the core leaves reset.

The slave leaves a fabric reset two fabric edges after the first edge that
samples the pin high, with a two-cycle ERROR response whether a transfer was
in its data phase or not. A master that had a transfer in its data phase sees
it fail and repeats it. A master with no transfer in progress ignores the
response, and its address phase at the end of the second cycle is accepted
normally. Software commits its calibration again after a fabric reset.

Hold ``test_mode`` low in functional operation. In test mode each synchronized
reset is taken straight from its pin.

Impulse-response streams
------------------------

* The streams carry no framing. Each chain counts beats from the last release
  of its buffers, so beat 0 of every NDP must be the first beat presented after
  ``cir{k}_ready`` rises.
* After a core reset each stream restarts at beat 0 of a new NDP. The estimator
  holds ``cir{k}_valid`` low from the assertion of ``rst_core_n`` until its
  release. A stream that breaks this rule stays shifted until the next core
  reset.
* A chain accepts a beat at every edge while it fills, so a stream at full rate
  takes 1,024 core cycles.

Software
--------

* Write the calibration and the threshold scale into the staging registers,
  then write 1 to ``CTRL.COMMIT``. A commit that completes before the first beat
  of an NDP is accepted applies to that NDP. ``STATUS.COMMIT_SEQ`` gives the
  sequence number of the first measurement that used the commit, and
  ``STATUS.COMMIT_PENDING`` is high until a snapshot has taken it.
* A write to ``CTRL`` may be held for a few fabric cycles while a snapshot is in
  progress.

Results
-------

* A record stays on ``res_data`` until ``res_ready`` takes it. While it waits,
  the next measurement holds its buffers and the chains stop accepting beats, so
  a consumer that stalls for long stalls the estimator too.
* The record's sequence number restarts at 0 after a core reset.
* With every stream at full rate a measurement takes 2,374 core cycles
  (bench workload run, r06).

Physical
--------

* The die is 482.2 x 224.6 um (r06). All wide interfaces are on the south
  edge, in the estimator's chain order 0, 4, 1, 5, 2, 6, 3, 7 from the west,
  with the result and AHB groups in the middle. Clocks, resets and scan are on
  the west edge.
* The top routes signals on M1 to M7, and the partitions use no layer above
  M6. M8 and M9 carry the power mesh, which reaches the partitions' M6 supply
  pins through M7 straps.

Power feed and static drop
--------------------------

The drop analysis feeds the M9 mesh from the package's bumps, never from every
strap. ``flow/toa_combiner/bumps.tcl`` places them from the top's power grid,
and ``make signoff-bumps`` copies its output into the top's sign-off
configuration as ``signoff/toa_combiner.bumps.toml``.

* The bumps stand in 9 rows 22.29 um apart and 20 columns 24.54 um apart. The
  outer rows lie over the SRAM bands of the south and north partition rows
  (y = 25.32 and 203.64 um), and the columns run from x = 8.0 to 474.2 um.
* Neighbouring bumps alternate between the rails, giving 90 bumps a rail. Each
  rail repeats at 49.1 um along a row and 44.6 um along a column, within the
  50 um pitch of the plan.
* Each bump is a 16 um pad. It feeds its rail at points 4 um apart along every
  M9 strap of that rail under the pad, 1,116 points on ``VDD`` and 1,096 on
  ``VSS``.

The 3% static drop per rail is shared between the levels, because their drops
add. Each level's limits hold its share (``ir_drop_pct``), and the project's
drop sum adds the worst of each level.

.. list-table:: Static drop at 0.63 V (r06, estimates)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Fed from
   * - ``toa_chain``
     - 0.8%
     - 0.224% (1.56 mV)
     - 0.199% (1.40 mV)
     - its 19 M6 supply pin shapes a rail
   * - ``toa_combiner``
     - 2.2%
     - 1.158% (8.11 mV)
     - 1.287% (9.01 mV)
     - the bump points above
   * - Sum of the worst
     - 3%
     - 1.510%
     -
     - ``make check-drop-sum``

The top's analysis loads each partition with the 43.41 mW of the partition's
own workload run, and the block draws 356.6 mW at TT on the workload (r06,
estimates). The worst top points lie in the south-row partitions
``u_chain_2`` (``VDD``) and ``u_chain_1`` (``VSS``), just north of their SRAM
rows.

Scan
----

Every flop is on one of 36 chains, 25,950 flops in all. Chains never mix clock
domains, hold at most 2,000 flops and never end on a synchronizer's first
stage. Each partition's four chains and the top's own are stitched by location
after a first global placement, snaking through one column of flops each.

.. list-table:: Chains (r06)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Output inverted
   * - 4k to 4k + 3, in partition ``u_chain_k``
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``clk_core``
     - 644, 645, 644, 645
     - second and fourth
   * - 32 to 34, top
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk_core``
     - 1,272, 1,273, 1,273
     - 33 and 34
   * - 35, top
     - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_fabric``
     - 1,508
     - no

Shift holds ``test_mode`` and ``scan_en`` high and runs both clocks at 100 MHz.
The clock gates pass the clock while ``scan_en`` is high, no macro is enabled,
and the longest chain loads in 1,508 cycles (15.1 us). Capture holds
``scan_en`` low with ``test_mode`` high. The flops then take their functional
inputs, the gates and macros follow their functional enables, and both resets
come straight from their pins.

The constraints have no capture mode of their own. ``func`` times every
functional path at its functional clock with ``test_mode`` low, and ``shift`` times the
chains, and the reset pins in test mode, at 100 MHz. The snapshot handshake
between the domains is bounded to one shift period there, since the tester
runs the two clocks unrelated.

``make check-scan-shift`` shifts a flush and a pattern through every chain of
the final netlists without delays. On the r06 layouts it passed both levels,
4 chains of 644 to 645 flops in the partition and 36 chains of 644 to 1,508 at
the top.

SRAM model
----------

The kit's ``fakeram7_256x32`` has a typical Liberty view only, and no layout.

* The constraints derate the macro by 0.90 early and 1.10 late at every corner,
  in place of the 5% on other cells. Slacks of paths that touch a macro are
  estimates at SS and FF. The partition's worst hold at FF (+14.0 ps, r06) ends
  at a macro's write-data pin.
* The requirements assume 1.5 mW a macro for the drop analysis, which the
  partition's limits state. The r06 power run took the macro's power from its
  typical view and the workload's activity instead, about 3.1 mW a macro. The
  power and drop figures above rest on that view and are estimates.
* DRC and LVS take the macro as its LEF pins, and the GDS holds it as an empty
  cell.
* The kit's simulation model ORs writes into the old word. The project
  simulates its own model, named in the sign-off configuration, and a
  gate-level simulation of the block should use that one.

What sign-off left unproven
---------------------------

The sign-off command passed every check that applied at both levels in r06.
Its notes say what it left out:

* Equivalence of netlist and RTL was checked with ``scan_en`` at 0, and the
  scan outputs were not compared. The chains are covered by the ``shift``
  timing and the project's shift simulation.
* Part of that comparison rests on 20,000 random cycles rather than proof:
  1,243 of 8,114 compare points in the partition (squarer cross terms) and 43
  of 16,909 at the top (threshold product).
* The crossing check did not search ``shift``, and takes an input that the
  constraints time against a clock as synchronous. It checks structure only,
  and leaves Gray coding, pulse widths and the data's stability to the bench.
* The core reset's test-mode bypass is listed with its reason and not
  verified. The pin reaches the top's reset register and the partitions'
  reset pins through one gate's consensus term, which ``test_mode`` at 0
  masks.
* The top is timed by the partitions' Liberty views, not flat. The project's
  flat timing covers both levels.
* Power comes from a simulation without cell delays, so glitch power is left
  out. The drop is static, with ideal sources.
* One set of RC rules serves the slow and the fast corner.
* The DRC deck ran on 36 of the partition's 121 windows and 226 of the top's
  1,127. Markers in rules that a stock block breaks too are not judged: 20,715
  in 11 rules in the partition and 185,880 in 14 at the top.
* The kit has no LVS deck. Metal and vias were traced to
  the cells' pins without device extraction, and at the top the partition was
  traced to its pins and not checked inside.
* Nets with a non-default rule were held to the LEF's spacing, not to that
  rule's. Neither Liberty nor the constraints limit fanout, so fanout was not
  checked.
* Two control mutants of the partition's draw were set aside by rule without
  proof and redrawn. Four mutants of the top's draw survive (r07).
* The top lists 15 constant outputs (``ahb_hrdata[31:17]``) and 17 unread
  inputs (``ahb_htrans[0]``, ``ahb_hwdata[31:16]``) with their reasons.
* Antenna, frozen, rebuilt, faults and record had nothing to judge. The kit has
  no antenna rules, no ECO freeze, rebuilt view or fault is listed, and r06 wrote its
  figures to the run table rather than comparing them.
* The top's constraints check noted that the design description gives the
  flow both modes' constraints, while the main mode reads only the functional
  ones.
* The die-area goals entered the limits after r06, which did not judge them.
  The dies are 11,211 um2 against 11,250 and 108,326 um2 against 108,500.

Open items
----------

* The placed design holds 192,004 cells against the planned 217,000, with the
  interpolator at its largest allowed length (r01, r06).
* Four mutants of the top's draw survive, within the bars (r07). Two are terms
  of a partition's datapath clock gate, which no top port can show. The other
  two give the same register values on every reachable path by the reasoning
  in r07, and have no test.
* The partition's mutant score of 30 of 30 counts its own bench, listed as an
  extra bench. The top-level bench alone catches 28 of 30 and 19 of 20 there
  (r07).
* The core reset's test-mode bypass stays listed and not verified.
* The equivalence of RTL and netlist leaves the compare points above to random
  cycles.
