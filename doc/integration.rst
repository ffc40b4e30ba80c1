Hand-off and integration notes
==============================

``toa_combiner`` is delivered as one hardened block that holds its eight
``toa_chain`` partitions and 64 SRAM macros. These notes are for the team that
places it in the access point's baseband. The ports and the register map are
in the interface document, the behaviour in the specification, and the macro
instances in the memory map.

The block comes in two speed grades, with ``clk_core`` at 1.1 GHz or at 1.2
GHz in ``func``, and each grade has its own package (see `Speed grades`_).
Release 1.4 is metal revision 1 of the top in both grades (see `Metal
revision 1`_). A derivative of revision 1's top for a tall, narrow slot,
``toa_combiner_tall``, has its own outline, pins, bumps, clock figures and
drop, all given in `Derivative`_ with its own runs (r38, r39).
Release 1.6 is a full mask set of both grades and of the derivative, with
revision 1's function in the base layers (see `Release 1.6`_), and release
1.7 another, with two repairs of the RTL (see `Release 1.7`_). Their clock
insertion delays are in those sections; their other figures are in the
README and runs r47 to r49, and are not yet in these notes.
Unless a table gives both, the figures in these notes are those of the 1.1 GHz
grade of release 1.4. The partition's figures come from the whole sign-off
runs with ``--record`` on release 1.3's layouts (r33), and the top's from
those of the ECO'd top (r34). The release builds of run r36, from clean
clones of commit 768acc3, repeat every one of these layouts exactly (MD5),
and their sign-off runs compared the recorded figures equal. Figures read
from sign-off's reports beyond the recorded ones are quoted with r33 for the
partition and r36 for the ECO'd top. Where a figure has no counterpart on
these layouts, the note gives it with the release and run that it describes.
Releases 1.0 to 1.2 share one set of 1.1 GHz layouts (r08, repeated in r13,
r20 and r29). Figures that rest on the SRAM model are marked as estimates
(see `SRAM model`_).

Package
-------

``make handoff`` writes the 1.1 GHz package to ``build/handoff/``, and ``make
handoff GRADE=1200`` writes the 1.2 GHz package to ``build/handoff_1200/``.
Each is made from its own grade's routed layouts and sign-off runs as they
stand, and builds no layout or view. Each holds one set of views for each
level, under the module names ``toa_chain`` and ``toa_combiner`` in both
grades, its checks and ``MANIFEST.tsv``. The manifest lists every file with
its size, SHA-256 checksum, the step that made it, its source and the
checkout's commit (marked dirty when the work tree differed from it). A file
that could not be made is listed with its reason, and the target then fails.
The manifest's second line states the grade and the ``clk_core`` period as
both levels' sign-off runs read them, and the target fails when a run is of
the other grade (``make handoff-manifest-case``). Each Liberty view is written
in a session of its own, at that one corner alone.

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
       layer in use blocked over the die. The partition's straps are on M6.
       The top's are the M9 straps where the chip's bumps land (93 on
       ``VDD``, 92 on ``VSS``), and M1 to M9 are blocked.
   * - Liberty
     - Slow, typical and fast, each for both modes
     - Each corner is written twice, in ``func`` and in ``shift``, each in a
       session of its own from the mode's constraints with the
       ``set_driving_cell`` lines removed, so that no arc from a port, the
       clock port's included, carries the driving cell's delay. The two are
       merged into one cell whose functional arcs carry ``when :
       "!test_mode"`` and whose shift arcs carry ``when : "test_mode"``, so
       the constant that each mode puts on ``test_mode`` selects the arcs.
       The partition's views are written from sign-off's extraction of their
       corner and are the ones the top's sign-off run read. The top's views
       are written from its final database with sign-off's extraction of the
       same corner and the partition's view of that corner.
   * - Verilog
     - Final netlist, and a copy with supply connections
     - Both without taps and fill. The copy is written from the finished
       database.
   * - SPEF
     - SS, TT and FF
     - Sign-off's own extraction of the final layout.
   * - SDC
     - ``func`` and ``shift``
     - The project's constraints (the partition's one file holds both
       modes), the constraints of each mode and corner as sign-off read them,
       and those the partition's views were written from. In the 1.2 GHz
       package the copies of the two files that read the grade begin with
       ``set grade 1200``.
   * - Timing reports
     - Each mode at each corner
     - Sign-off's own reports (setup, hold, minimum period and pulse width,
       slew, capacitance, skew and fanout), and our own sessions on the final
       database with sign-off's extraction (setup, hold, clock latency, clock
       skew and electrical).
   * - IR reports
     - ``VDD``, ``VSS`` and their sum over both levels
     - Sign-off's drop logs of each level, the 20 worst instances of each
       rail, and the drop of both levels summed per rail at SS, with the
       power behind it.
   * - Checks
     - View checks and netlist checks
     - The top's views against its own port timing, the partition's views
       against flat timing, the sign-off runs' inputs against the files that
       the package reads, and the withdrawn-macro and memory-map checks on
       the package's four netlists.
   * - Manifest
     - File list, checksums and commit
     -

Note that sign-off extracts every corner with one set of RC rules. The three
SPEF files of each level are identical (the manifest gives them one checksum).

.. list-table:: Timing at hand-off, 1.1 GHz, release 1.4
   :header-rows: 1

   * - Figure
     - ``toa_chain`` (r33)
     - ``toa_combiner_eco1`` (r36)
     - Flat, release 1.3's top (r33)
   * - ``func`` setup at SS
     - +24.8 ps
     - +63.7 ps
     - +24.3 ps
   * - Hold at FF
     - +16.5 ps
     - +12.1 ps
     - +12.0 ps

The top's own run times the partitions by their Liberty views. Its worst setup
path is the impulse-response input ``cir0_valid`` into ``u_chain_0``, and its
worst output is ``res_data[13]`` at +144.3 ps (r36). Flat timing across the
hierarchy is the project's check, ``make check-flat-timing``. It links both
final netlists, reads sign-off's extraction of each level and counts the port
budgets from the top run's reference registers, in the same flat session as
``make handoff-flat``, so the two give one figure. It runs both modes at SS,
TT and FF, and fails when an extraction or a reference is missing or a
sign-off run is not of the layout in the build (r24). On the 1.1 GHz layouts
of releases 1.0 to 1.2 its worst setup path lay inside a partition, and
through a partition pin the least ``func`` slack was +84.5 ps setup at SS and
+24.1 ps hold at FF (r24). No later run records the figures through a pin.
``make check-flat-timing-flow-estimate`` reads the flow's own extraction
instead, for a layout that has no sign-off run yet, and is never the figure
to quote.

The top's timing views are read back as the one cell of a harness with the
top's ports, in ``func`` with its constraints and in ``shift`` with the shift
constraints, whose constants on ``test_mode`` and ``scan_en`` select the
view's shift arcs. Each mode's port table is compared with the one that the
top's own session of that mode writes. In release 1.4's packages they agree
within 1.4 ps (1.1 GHz) and 3.8 ps (1.2 GHz) at SS, TT and FF in both modes
(r36, ``checks/views_*.txt``). In ``func`` the reset pins are listed but not
judged at setup. Their bound ignores clock latency, which a timing model
cannot hold, and on release 1.0's layouts the views read ``rst_core_n`` and
``rst_fabric_n`` 367 and 268 ps optimistic at SS (r12). A chip-level check of
those two bounds must time the top's own netlist. In ``shift`` no pin is exempt,
since ``test_mode`` takes both resets past their synchronizers. There
``rst_fabric_n`` reaches ``ahb_hreadyout`` with no register between, and that
path is compared by its delay from port to port (263.05 ps in the top and
263.09 ps in the view at SS on the 1.1 GHz layouts of releases 1.0 to 1.2,
r24).

The partition's views agree with flat timing of both netlists, on sign-off's
extraction, within 5 ps at every partition pin in both modes and at every
corner (``make handoff-flat``, ``checks/flat_*.txt``). The largest
difference is 3.2 ps at 1.1 GHz and 2.0 ps at 1.2 GHz in release 1.4's
packages (r36). The layout flow of the top read functional views of the
partition written from the flow's own extraction, which reads about 13% more
capacitance and put the partition's outputs up to 10.6 ps later at SS on
release 1.0's layouts (r18).

Every reading in the package counts the port budgets from the register that
sign-off's run of the level took as the reference, the register whose clock
arrival lies nearest the mean, as the effective constraints in
``sdc/effective/`` name it. In the 1.1 GHz package of release 1.4 the top's
``clk_core`` reference is ``u_threshold.product[31]`` at SS,
``u_sequencer.count[9]`` at TT and ``u_detector.power_history[45][23]`` at
FF, and that of ``clk_fabric`` a register of ``u_register_file`` at every
corner (r36). A session left to choose would take another, and a flat
session takes one inside a partition, whose tree then earns reconvergence
credit that the views' run cannot give (r19). Each slack table in
``checks/`` states its reference register.

Speed grades
------------

Both grades are built from the same RTL, bench and scripts, and the
Makefile's ``GRADE`` (1100, the default, or 1200) selects the grade. The
partition is synthesized at the 1.1 GHz period in both and keeps the
released core of 105.408 x 102.06 um. The 1.2 GHz grade is closed after
placement by the flow's own timing repair (Vt swap and sizing) at 0.833 ns
(runs r25 to r27). Its release 1.3 layouts were signed off with the record at
commit 949a0c2 (r33), and its ECO'd top of release 1.4 was built from a clean
clone of commit 768acc3 (r36).

The two packages have in common:

* the function, the RTL and the register map, with 13 cycles of latency and
  2,374 cycles a measurement (2.16 us at 1.1 GHz, 1.98 us at 1.2 GHz);
* the port names, their order, edges and layers, and the port budgets in
  absolute time;
* the partition's outline and pins, whose LEF is the same file in both
  grades (one SHA-256 in the two builds);
* the top's die of 482.868 x 224.640 um and every pin's place, layer and
  size, since the 1.2 GHz grade keeps the released spine of 38.448 um where
  its own cell area would give 38.340 um (``fixed_spine``, r27). The two
  builds' DEF files differ in the pins' net names alone;
* ``clk_fabric`` at 400 MHz, and both clocks at 100 MHz in ``shift``.

They differ in the following:

* ``clk_core`` in ``func`` is 0.909 ns with 27.3 ps of setup uncertainty, or
  0.833 ns with 25 ps;
* every file that carries timing or cells comes from the grade's own layouts
  and sign-off runs: the Liberty views, SPEF, netlists, GDS, effective
  constraints and timing reports. A chip that changes grade takes the whole
  package, not its timing views alone;
* at 1.2 GHz the partitions' registers lie further behind their clock pins,
  and each partition's clock pin in the top takes up to two balance buffers
  in series, where the 1.1 GHz grade has one;
* at 1.2 GHz the partition's scan inputs count on at least 60 ps of the
  top's wire (below);
* the partition's estimator inputs (``cir_valid``, ``cir_data``) have 560 ps
  at 1.1 GHz, for the tall derivative's far rows, and 460 ps at 1.2 GHz;
* the manifest states the grade and ``clk_core``.

Note that the 1.2 GHz partition relies on the top for the hold time of its
scan inputs. Its constraints give ``scan_in[*]`` a minimum input delay of
60 ps in both modes (``set_input_delay -min 60`` in
``constraints/toa_chain.sdc`` under the grade, and ``input_ns = [0.06,
...]`` in ``signoff/toa_chain_1200.toml``), where the 1.1 GHz partition takes
0 ps. With 0 ps the partition padded those inputs with up to 116 ps of hold
buffers, and the top's functional paths from its west edge into the far
column then missed setup (r27). The partition's views and sign-off run of the
1.2 GHz package assume that delay. Inside the block the top's own wire from
the west edge provides it, and the top repairs hold where its wire is
shorter. Flat hold across the hierarchy checks it in both modes. On release
1.2's layouts the worst hold through a partition pin at FF was +30.7 ps, from
``scan_in[21]`` into ``u_chain_5`` (``make check-flat-timing GRADE=1200``,
r29), and no later run records that figure. A chip that uses
the 1.2 GHz ``toa_chain`` views outside this top must hold its scan inputs
stable until at least 60 ps after the mean clock arrival at the partition's
registers, from which its budgets count, at every corner and in both modes.

.. list-table:: Timing at hand-off, both grades, release 1.4 (r33, r36)
   :header-rows: 1

   * - Figure
     - Grade
     - ``toa_chain`` (r33)
     - ECO'd top (r36)
   * - ``func`` setup at SS
     - 1.1 GHz
     - +24.8 ps
     - +63.7 ps
   * -
     - 1.2 GHz
     - +16.1 ps
     - +37.6 ps
   * - Hold at FF
     - 1.1 GHz
     - +16.5 ps
     - +12.1 ps
   * -
     - 1.2 GHz
     - +13.8 ps
     - +13.3 ps

The partition figures are from the whole runs with ``--record`` on release
1.3's layouts (r33), and the top's from the ECO'd tops' whole runs with
``--record`` (r34). The clean-clone builds of commit 768acc3 repeated every
layout and gave SIGNOFF PASS with 29 checks at each partition, 30 at each
base top and 31 at each ECO'd top, and every project check passed on the
ECO'd tops (r36). At 1.2 GHz the partition's worst setup path is its output
``scan_out[1]``, from ``u_power.square[1][2]``, and its worst hold path at FF
lies inside the interpolator, so neither touches a macro. The top's worst
setup path lies in the adder tree, from ``u_adder_tree.quad_sum[0]`` to
``u_adder_tree.power[22]`` (r36).

Flat timing of the 1.2 GHz grade comes from ``make check-flat-timing
GRADE=1200`` on sign-off's extraction of both levels. On release 1.3's
layouts it gives +24.1 ps of setup at SS and +13.3 ps of hold at FF (r33).
The table below is release 1.2's (r29), since no later run records the other
corners and modes. On those layouts the worst setup path in ``func`` ran from
``cir3_valid`` to ``u_chain_3/u_ingest.cir_ready`` at every corner.

.. list-table:: Flat timing at 1.2 GHz, release 1.2, worst slack in ps (r29)
   :header-rows: 1

   * - Mode
     - Figure
     - SS
     - TT
     - FF
   * - ``func``
     - Setup
     - +19.3
     - +123.6
     - +175.7
   * - ``func``
     - Hold
     - +40.2
     - +23.7
     - +14.8
   * - ``shift``
     - Setup
     - +3,318.0
     - +3,411.5
     - +3,462.2
   * - ``shift``
     - Hold
     - +40.2
     - +23.7
     - +14.8

``make handoff-flat GRADE=1200`` holds the partition's 1.2 GHz views to flat
timing and passes in both modes at every corner, with the largest difference
2.0 ps against the 5 ps bound. The 1.2 GHz package of revision 1 holds 245
files, and its manifest passes (r36).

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
     - 1.1 GHz (0.909 ns) or 1.2 GHz (0.833 ns), by grade
     - 100 MHz
     - Partitions and all top logic but the AHB slave and register file
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to ``clk_core``
     - 100 MHz
     - AHB slave, register file, fabric side of the snapshot

The insertion delay below is sign-off's mean clock arrival at the top's own
registers on the extracted layout, as its clocks check gives it (the figures
``clock_arrival_*``, which its port-skew items show as the mean). It is the
same in both modes. The port budgets count from it, so the chip's tree should
take it as the block's latency.

.. list-table:: Insertion delay (release 1.4, r36, sign-off's clocks check)
   :header-rows: 1

   * - Pin
     - Grade
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 1.1 GHz
     - 399.1 ps
     - 302.4 ps
     - 247.5 ps
   * - ``clk_fabric``
     - 1.1 GHz
     - 298.9 ps
     - 229.5 ps
     - 189.0 ps
   * - ``clk_core``
     - 1.2 GHz
     - 469.9 ps
     - 354.1 ps
     - 288.3 ps
   * - ``clk_fabric``
     - 1.2 GHz
     - 275.8 ps
     - 211.7 ps
     - 174.8 ps

Release 1.3's tops give the same figures but for ``clk_core`` at 1.1 GHz and
SS, 399.0 ps (r33). Release 1.2 gave 399.5 and 472.0 ps for ``clk_core`` at SS
(r08, r27), so the core clock's latency moved by 0.4 and 2.1 ps. In the
1.2 GHz grade ``clk_fabric`` comes 23.3 ps earlier than release 1.2's 299.1 ps
at SS, and 13.1 and 7.7 ps earlier at TT and FF, and ``clk_core`` 6.9 and
9.5 ps earlier at TT and FF. These are changes that the chip's tree must take
for that grade.

The flow builds each clock's trunk by script from the floorplan, from its west
pin along the row channel to the middle of the spine, so that it does not move
with the placement. There ``clk_core`` splits into a tap for the partitions'
clock pins and a delay run that feeds the taps of the top's registers and of
the spare flops, and ``clk_fabric`` passes a delay run of its own to its
registers' tap. The tree builder works below the taps only, and the timer
chooses the cells of each delay run to bring the mean latency of the registers
behind it to the clock's target latency. At 1.2 GHz the fabric clock's run is
a single stage, whose slowest cell still leaves its registers 28 ps ahead of
the target, which is why that figure moved. The table's figures are those of
release 1.4's ECO'd tops (r36), whose clock trees are release 1.3's unchanged
(the frozen check, r34).

The partitions' registers hang below their own ``clk_core`` pins, which add
181.7 ps at SS, 131.9 ps at TT and 105.1 ps at FF (the partition's own clocks
check, r33). The partitions hold most of the core registers, and the port
budgets count from the mean arrival, so their registers must arrive with the
top's own. After the tree is built, each partition clock pin gets one balance
buffer (instances ``clock_balance_*``). The flow tries six buffer cells on
each pin and keeps the one that brings the mean latency of that partition's
registers (written beside the partition's view, 166.4 ps from its pin at SS on
the partition of releases 1.0 to 1.2, r08) closest to the mean of the top's
registers. The table gives the delay each pin of the 1.1 GHz top of releases
1.0 to 1.2 wanted and the delay its buffer added, with placement parasitics,
from the flow's log. The tree builder itself is given no ``BUFx4``, which it
had put on the trunk's long wires at up to 70 ps a stage (r08).

.. list-table:: Balance buffers, releases 1.0 to 1.2 (r08, clock tree stage, SS)
   :header-rows: 1

   * - Pin
     - Buffer
     - Wanted
     - Added
     - Pin arrival
   * - ``u_chain_0/clk_core``
     - ``BUFx4_ASAP7_75t_R``
     - 40.2 ps
     - 43.4 ps
     - 282.7 ps
   * - ``u_chain_1/clk_core``
     - ``BUFx3_ASAP7_75t_R``
     - 39.1 ps
     - 36.4 ps
     - 271.5 ps
   * - ``u_chain_2/clk_core``
     - ``BUFx3_ASAP7_75t_R``
     - 36.8 ps
     - 36.1 ps
     - 278.8 ps
   * - ``u_chain_3/clk_core``
     - ``BUFx2_ASAP7_75t_L``
     - 31.3 ps
     - 34.1 ps
     - 283.2 ps
   * - ``u_chain_4/clk_core``
     - ``BUFx2_ASAP7_75t_R``
     - 43.4 ps
     - 41.7 ps
     - 284.6 ps
   * - ``u_chain_5/clk_core``
     - ``BUFx2_ASAP7_75t_R``
     - 44.8 ps
     - 39.6 ps
     - 281.0 ps
   * - ``u_chain_6/clk_core``
     - ``BUFx4_ASAP7_75t_R``
     - 40.3 ps
     - 40.8 ps
     - 286.0 ps
   * - ``u_chain_7/clk_core``
     - ``BUFx3_ASAP7_75t_R``
     - 34.6 ps
     - 33.4 ps
     - 284.3 ps

The final netlist of those layouts held the same eight cells. On their final
layout, flat timing put the mean clock arrival of the partitions' registers at
428.3 ps and of the top's own at 424.5 ps at SS (flow's extraction, r08), and
the port budgets of the top's run with the views and of flat timing counted
from arrivals 1.6 ps apart (395.7 and 397.3 ps), where r06 had them 29 ps
apart. Since r19 both count from the register that sign-off's run of the top
takes.

Since release 1.3 the trunk is built from the floorplan (r30). Every
partition pin of the 1.1 GHz top now takes ``BUFx6f_ASAP7_75t_SL``, the
fastest of the six (r30), in the final netlists of release 1.3's top and of
the ECO'd top (r33, r36). No run records the delay that each of these pins
wanted or was given.

In the 1.2 GHz grade the partition's registers lie 186.1 ps behind its clock
pin at SS, 135.0 ps at TT and 107.3 ps at FF (the partition's clocks check,
r33), and the top's tree comes out longer. One buffer a pin fell up to 30 ps
short of the top's register latency, and the scan inputs into three partitions
then missed setup (r25). The flow therefore tries a second buffer in series
when the first leaves 10 ps or more of what the pin wanted (r26). At the clock
tree stage of release 1.2's build every pin took two, a
``BUFx4_ASAP7_75t_R`` of 37.5 to 42.4 ps followed by a buffer of 18.0 to
33.0 ps, for 61.0 to 68.1 ps wanted (flow's log of commit b428560's build,
SS). In the final netlists of release 1.3's top and of the ECO'd top every
pin again has two, a ``BUFx4_ASAP7_75t_R`` followed by another at
``u_chain_0``, ``u_chain_1``, ``u_chain_4`` and ``u_chain_5`` and by a
``BUFx2_ASAP7_75t_R`` at the other four (r33, r36). No run records the
delays of these buffers.

.. list-table:: Skew left by the top's tree, 1.1 GHz
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``clk_fabric``
     - Source
   * - Port registers, ``func``, SS / TT / FF
     - 7.0 / 6.1 / 5.4 ps (at most 45.5)
     - 3.9 / 4.2 / 4.9 ps (at most 125)
     - sign-off, check clocks, ECO'd top (r36)
   * - Port registers, ``shift``, SS / TT / FF
     - 11.9 / 12.1 / 12.0 ps (at most 500)
     - 3.9 / 4.2 / 4.9 ps (at most 500)
     - sign-off, check clocks, ECO'd top (r36)
   * - Worst setup skew, extracted, SS
     - 194.8 ps
     - 102.1 ps
     - flow's final skew report, releases 1.0 to 1.2 (r08)
   * - Latency spread at the clock tree stage, SS
     - 395.9 to 499.3 ps
     - 329.0 to 394.5 ps
     - flow's clock tree latency report, releases 1.0 to 1.2 (r08)

On the layouts of releases 1.0 to 1.2 the worst core pair in the final skew
report ran from an adder-tree register (416.6 ps) to the clock pin of the
detector's history gate (233.5 ps, r08). A clock gate's pin sits ahead of the
registers it feeds, so that figure is the gate's own place in the tree, not
the spread between registers. The fabric pair was two register-file registers
at 314.3 and 265.4 ps. Both figures include the setup uncertainty (27.3 and
75 ps) less CRPR (15.6 and 21.8 ps). Both flow reports count each partition
pin with its view's internal clock latency. The clock tree stage's spread is
taken with early and late derates and without CRPR, before routing, and its
earliest core sink is the partition pin ``u_chain_2/clk_core``. Sign-off's
skew figure over the top's own registers is 62.0 ps, and the worst clock-pin
slew is 31.2 ps at TT against 60 ps, at the spare flop ``spare_021_00_SDFHx1``
(r36). Releases 1.0 to 1.2 read 25.0 and 28.1 ps (r08). In the 1.2 GHz grade
the same figures are 59.4 ps and 27.7 ps, and the port registers' skew is at
most 7.7 ps on ``clk_core`` and 5.9 ps on ``clk_fabric`` in ``func``, and 9.4
and 5.9 ps in ``shift`` (r36).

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
     - at most one core period to the synchronizer (909 or 833 ps), no hold check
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
       flight is discarded and retried after release. A measurement whose
       snapshot was kept before the reset uses it, and any other waits for a
       snapshot completed after release.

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
reset is taken straight from its pin. The select in each synchronizer is built
of kit cells that synthesis keeps, an inverter on ``test_mode``
(``u_mode_inverter``) and an ``AO22x2`` (``u_bypass_select``) that has the pin
in its ``test_mode`` term alone. With ``test_mode`` low the pin therefore
reaches only the synchronizer's first stage, which sign-off's crossings check
verifies for both pins in ``func`` (r09, and on the ECO'd tops in r36). The
final netlist holds both selects under these names, with the inverters resized
by the flow. ``make check-reset-bypass`` runs the RTL in test mode with
``scan_en`` low. It passed among release 1.4's project checks on both ECO'd
tops (r36): every ``cir{k}_ready`` follows the core pin at the first core
edge, and ``ahb_hreadyout`` follows the fabric pin before any fabric edge.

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

Metal revision 1
----------------

Release 1.4 is revision 1 of the top in both grades. A driver sees two changes,
both in the AHB-Lite slave:

* ``CONFIG`` (0x008) gains bits 11:8 ``REVISION``, which reads 1 in revision 1
  and 0 in release 1.3 and every earlier release. A driver tells the two apart
  by a word read of ``CONFIG``, because release 1.3 answers a byte or halfword
  read with ERROR.
* Byte reads at any address and halfword reads at an even address of every
  word that a word read may read now give OKAY with zero wait states and the
  whole word on ``ahb_hrdata``, from which the master takes its byte lanes. A
  driver that must also run on release 1.3 uses them only after it has read
  ``REVISION`` as 1.

Nothing else changes. Writes are still word writes at word-aligned addresses,
and every other transfer that release 1.3 refuses is still refused with the
two-cycle ERROR response and no effect. The ports, the register map's other
fields, the calibration and commit sequence above, the results and the resets
are those of release 1.3. The interface document gives every size, alignment
and direction in both releases.

Release 1.4's tops were sign-off levels of their own, ``toa_combiner_eco1``
(1.1 GHz) and ``toa_combiner_1200_eco1`` (1.2 GHz), whose module is still
``toa_combiner``. They are not signed off at the head, which holds no sign-off
configuration of them. They stand at release 1.4's commit 768acc3, from which
``make released-layouts`` rebuilds them (see `Release 1.6`_). Their
partitions are release 1.3's ``toa_chain`` and ``toa_chain_1200``,
unchanged. Each revised top is release 1.3's routed top
of its grade changed in metal alone, with no cell added, removed, moved or
resized, so its masks differ from release 1.3's only in the layers that the
ECO's mask list names (run r34). The hand-off package carries that list. The
revised tops' timing, clock insertion delays included, is in run r34, and
their DRC in run r35.

The ECO was made by one script on each grade's finished release 1.3 top. It
rewires 24 spare gates of the five spare groups nearest the AHB slave (seven
for the new refusal, thirteen for the decode of a ``CONFIG`` read and one AO22
beside the output buffer of each ``REVISION`` bit), ties every input that it
frees through its group's tie cell, and routes only the nets that it touched,
on M2 and M3. The 1.1 GHz masks differ from release 1.3's on M1, V1, M2, V2 and
M3, and the 1.2 GHz masks on V3 and M4 as well, where the router moved four
neighbouring nets' vias (specification, Metal revision 1). The insertion
delays of both clocks are within 0.1 ps of release 1.3's at SS: ``clk_core``
399.1 ps and 469.9 ps, ``clk_fabric`` 298.9 ps and 275.8 ps (run r34). A later
revision that sets or clears a ``REVISION`` bit re-ties that bit's AO22 pin A2
to its group's other tie net, and needs no further spare.

Package of revision 1
~~~~~~~~~~~~~~~~~~~~~

At release 1.4's commit 768acc3, ``make handoff TOP_LEVEL=toa_combiner_eco1``
writes the 1.1 GHz package of revision 1 to ``build/handoff_eco1/``, and
``make handoff GRADE=1200 TOP_LEVEL=toa_combiner_1200_eco1`` writes the 1.2 GHz
one to ``build/handoff_1200_eco1/``. ``make handoff-flat`` takes the same
settings. The head refuses both settings, since it holds no sign-off
configuration of the ECO'd tops.
Each package holds the files of the release 1.3 package under the same file
and module names, made from the revised top, its sign-off run and the grade's
released partition. Two files are added in ``toa_combiner/eco/``.

``change_list.txt`` is read from the ECO stage's log and checked against the
revised top's final DEF. It has three tables:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Table
     - Rows
     - Columns
   * - ``SPARE GATES``
     - Every spare gate that the change uses
     - The change's name for the gate, its function, the instance, its cell
       and group, its centre and origin in um, orientation and placement
       status
   * - ``CONNECTIONS``
     - Every pin connection cut or made, in the order made
     - ``cut`` or ``made``, the instance and pin, and the net
   * - ``NETS``
     - Every net that the change touched
     - Whether its wire is new, rerouted or kept with branches added, the
       pins cut from it and made to it, its pin count, and the layers that
       its wire uses in the final DEF

A gate's function is the logic that the change needed, and it may stand on a
spare of another kind with its spare inputs tied. For example, an
``AOI21x1`` with ``B`` tied low serves as a NAND. Each gate drives a new net
named ``eco_<gate>``, and the groups' tie nets are rerouted where pins were
taken off them. The list is not made when the log lacks the gate, cut or made
lines, when its counts of gates, touched nets or rerouted nets do not match
those lines, when a gate's cell is not where the log places it, or when a
connection of the log is not in the DEF.

``mask_list.txt`` gives every layer from ``V0`` to ``Pad`` in one row. The
mask column reads ``changed`` or ``as release 1.3``, and the source column
gives what the statement rests on:

* Layers that the level's ``[frozen]`` table names (``V3`` and above) are
  taken from sign-off's frozen check, item ``layer/<layer>`` of the run's
  ``report.json``. The list is not made unless the check ran and passed every
  item.
* The other layers are read from a diff of the revised top's DEF against the
  released top's, which must be the frozen check's start. It compares cells,
  pins, supplies and the wires and vias of every net. ``V0`` and the cells'
  own layers count as changed only if a cell was added, removed, moved or
  resized.

Note that a via is drawn on both of its metal layers. A layer whose only
change is the landing of new ``V1`` vias (``M1``) therefore reads as changed,
with no wire of its own in the diff. A layer marked ``changed`` needs a new
mask, and every other mask is release 1.3's.

Release 1.6
-----------

Release 1.6 is a full mask set of both grades and of the derivative. Every
top is synthesized from revision 1's RTL and laid out anew, and so are both
grades' partitions, with a flow that now times every stage as sign-off does.
No mask is carried over from an earlier release, so the packages hold no
change or mask list. Against release 1.4 the chip sees the following:

* Function: unchanged against revision 1. ``CONFIG.REVISION`` reads 1, now
  from the read logic in the base layers rather than from spare gates, and a
  driver written for revision 1 needs no change.
* Wide tops: the outline and every pin are unchanged in both grades (see
  `Physical`_).
* Derivative: narrower. Its spine is 44 um in place of 48 um, and its die is
  261.306 x 443.340 um (115,847 um2) in place of 265.302 x 443.340 um (r44).
  It still misses the area goal of 110,000 um2 and the width bound of 250 um,
  and both stay open. The outline and pins in `Derivative`_ are release 1.6's,
  and its other figures release 1.5's until the release runs replace them.
* Clock insertion delays: in the table below. ``clk_core`` at SS moves from
  399.1 to 402.2 ps at 1.1 GHz and from 469.9 to 475.4 ps at 1.2 GHz. The
  port budgets count from these figures, so the chip's tree must take release
  1.6's and not release 1.4's.
* Bumps: unchanged on the wide tops (the committed bump list is the same).
  The derivative's list is new for its narrower die: 11 columns 24.53 um
  apart, with 94 VDD and 93 VSS bumps.
* Later revisions: ``CONFIG.REVISION`` is now part of the synthesized read
  logic, so no bit can be re-tied. A later metal revision sets the field with
  spare gates, as revision 1 did (specification, Release 1.6).

Release 1.4's levels, ``toa_combiner_eco1`` and ``toa_combiner_1200_eco1``,
stay as released. ``make released-layouts`` rebuilds them from release 1.4's
commit 768acc3 and compares their DEF and GDS with the released checksums,
and their packages are made at that commit.

The figures are sign-off's mean clock arrival at the top's own registers, as
in `Clocks`_, from the sign-off runs of r47: the 1.2 GHz top's release run in
a clean clone, and the record runs of the 1.1 GHz top and the derivative in
the working build.

.. list-table:: Insertion delay at the top's registers, release 1.6 (r47)
   :header-rows: 1

   * - Level
     - Pin
     - SS
     - TT
     - FF
   * - ``toa_combiner``
     - ``clk_core``
     - 402.2 ps
     - 304.9 ps
     - 249.7 ps
   * -
     - ``clk_fabric``
     - 299.3 ps
     - 228.3 ps
     - 187.0 ps
   * - ``toa_combiner_1200``
     - ``clk_core``
     - 475.4 ps
     - 362.0 ps
     - 296.4 ps
   * -
     - ``clk_fabric``
     - 293.7 ps
     - 226.3 ps
     - 187.4 ps
   * - ``toa_combiner_tall``
     - ``clk_core``
     - 403.9 ps
     - 301.5 ps
     - 244.4 ps
   * -
     - ``clk_fabric``
     - 296.3 ps
     - 225.2 ps
     - 184.7 ps

Release 1.7
-----------

Release 1.7 is again a full mask set of both grades and of the derivative:
every partition and top is laid out anew, and the packages hold no change or
mask list. Against release 1.6 the chip sees the following:

* Function: a transfer that the bus samples in the first cycle of the
  slave's release ERROR, which a bus can do only while another slave's data
  phase holds ``ahb_hready`` high, gets the response of any other edge
  (specification, Fabric reset); and ``STATUS.COMMIT_SEQ`` after a core reset
  that withdrew a request names that request's measurement or keeps the
  commit pending (specification, Calibration snapshot). No register changes,
  ``CONFIG.REVISION`` still reads 1, and a driver needs no change.
* Wide tops and derivative: the outlines, the settings that place the pins
  and the committed bump lists are release 1.6's.
* Clock insertion delays: in the table below. The port budgets count from
  them, so the chip's tree must take release 1.7's figures.
* Timing: the partitions' constraints now derate the SRAM's setup and hold
  checks by 10%, so the partition views of release 1.7 hold them.

The figures are sign-off's mean clock arrival at the top's own registers, as
in `Clocks`_, from the sign-off runs of r48: the 1.2 GHz top's release run
and the record runs of the 1.1 GHz top and the derivative, in the working
build.

.. list-table:: Insertion delay at the top's registers, release 1.7 (r48)
   :header-rows: 1

   * - Level
     - Pin
     - SS
     - TT
     - FF
   * - ``toa_combiner``
     - ``clk_core``
     - 405.7 ps
     - 308.8 ps
     - 253.7 ps
   * -
     - ``clk_fabric``
     - 306.3 ps
     - 236.3 ps
     - 196.8 ps
   * - ``toa_combiner_1200``
     - ``clk_core``
     - 468.7 ps
     - 353.2 ps
     - 287.6 ps
   * -
     - ``clk_fabric``
     - 304.5 ps
     - 235.0 ps
     - 194.2 ps
   * - ``toa_combiner_tall``
     - ``clk_core``
     - 402.3 ps
     - 299.4 ps
     - 241.6 ps
   * -
     - ``clk_fabric``
     - 290.1 ps
     - 218.7 ps
     - 178.2 ps

The hand-off packages of release 1.7 (``make handoff`` at each grade and with
``TOP_LEVEL=toa_combiner_tall``, which runs ``make handoff-flat`` too) were
written in the working build from the release runs of r48, 243 files each,
their manifests naming commit df93a6f, and each passed its checks (r49): the
top's views against its own timing within 1.1 ps (1.1 GHz), 1.1 ps (1.2 GHz)
and 1.4 ps (derivative), in both modes at every corner, against the bound of 5
ps, and the partition's views against flat timing within 3.4, 4.1 and 3.6 ps.
The derivative's package comes from its ``--release`` run, which failed on the
area goal alone.

Results
-------

* A record stays on ``res_data`` until ``res_ready`` takes it. While it waits,
  the next measurement holds its buffers and the chains stop accepting beats, so
  a consumer that stalls for long stalls the estimator too.
* The record's sequence number restarts at 0 after a core reset.
* With every stream at full rate a measurement takes 2,374 core cycles in
  both grades (bench workload run, r33 and r36).

Physical
--------

* The die is 482.868 x 224.640 um (108,471 um2 against the goal of 108,500
  um2, r36), and the partition's is 107.6 x 104.2 um (11,211 um2 against
  11,250 um2, r33). Both outlines and every pin are the same in the two grades
  (r27, r33).
  All wide interfaces are on the south edge, in the estimator's chain order 0,
  4, 1, 5, 2, 6, 3, 7 from the west, with the result and AHB groups in the
  middle. Clocks, resets and scan are on the west edge.
* The top routes signals on M1 to M7, and the partitions use no layer above
  M6. M8 and M9 carry the power mesh, which reaches the partitions' M6 supply
  pins through M7 straps.

Power feed and static drop
--------------------------

The drop analysis feeds the M9 mesh from the package's bumps, never from every
strap. ``flow/toa_combiner/bumps.tcl`` places them from the top's power grid,
and ``make signoff-bumps`` copies its output into the top's sign-off
configuration as ``signoff/toa_combiner.bumps.toml``. That list was
regenerated for the r08 die, which is 0.65 um wider than r06's, since the M9
straps under some bumps had moved. The figures below are counted from it.

* The bumps stand in 9 rows 22.29 um apart and 20 columns 24.57 um apart. The
  outer rows lie over the SRAM bands of the south and north partition rows
  (y = 25.32 and 203.64 um), and the columns run from x = 8.0 to 474.9 um.
* Neighbouring bumps alternate between the rails, giving 90 bumps a rail. Each
  rail repeats at 49.1 um along a row and 44.6 um along a column, within the
  50 um pitch of the plan.
* Each bump is a 16 um pad. It feeds its rail at points 4 um apart along every
  M9 strap of that rail under the pad, 1,116 points on ``VDD`` and 1,100 on
  ``VSS``.

The 3% static drop per rail is shared between the levels, because their drops
add. Each level's limits hold its share (``ir_drop_pct``), and the project's
drop sum adds the two levels rail by rail. The targets hold at SS, so
sign-off analyzes power and drop at SS (0.63 V, 100 C), and every share
below is of 0.63 V. The SS figures below are the partition's of r33 and the
ECO'd top's of r36. The typical figures, shares of 0.70 V, are release 1.0's
(r15), given for comparison.

.. list-table:: Static drop, SS of release 1.4 and TT of release 1.0 (estimates)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` at SS
     - ``VSS`` at SS
     - ``VDD`` at TT, release 1.0
     - ``VSS`` at TT, release 1.0
     - Fed from
   * - ``toa_chain``
     - 0.8%
     - 0.247% (1.55 mV)
     - 0.246% (1.55 mV)
     - 0.224% (1.57 mV)
     - 0.199% (1.40 mV)
     - its 19 M6 supply pin shapes a rail
   * - ``toa_combiner``, ECO'd top
     - 2.2%
     - 1.519% (9.57 mV)
     - 1.566% (9.86 mV)
     - 1.259% (8.81 mV)
     - 1.297% (9.08 mV)
     - the bump points above
   * - Sum per rail
     - 3%
     - 1.766%
     - 1.812%
     - 1.483%
     - 1.496%
     - ``make check-drop-sum`` and the hand-off drop report

The worst top points on both rails are the supply connection of the
south-row partition ``u_chain_2`` (r36), as they were at both corners on
release 1.0's layouts. There the other partitions' connections followed
within 3.2 mV on ``VDD`` and 1.6 mV on ``VSS`` at SS (r15).

Each partition counts at the power of its own workload run, 42.64 mW at SS on
the partition's design bench (r33), and the block draws 349.99 mW at SS on
the top's workload (r36, estimates). Of the block's SS figure, 8.87 mW is the
top's own cells and 341.12 mW the partitions. At TT release 1.0's partition
drew 43.61 mW and its block 358.6 mW (r15).

The 1.2 GHz grade runs both workloads with ``clk_core`` at 0.833 ns. The
figures at SS below are from the whole sign-off runs of release 1.3's
partitions (r33) and of the ECO'd tops (r36).

.. list-table:: Power and static drop at SS by grade, release 1.4 (estimates)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Partition power, own workload
     - 42.64 mW
     - 45.51 mW
   * - Of which the eight SRAMs
     - 36.74 mW
     - 38.91 mW
   * - Of which the clock network
     - 0.97 mW
     - 0.99 mW
   * - Block power, top's workload
     - 349.99 mW
     - 373.55 mW
   * - Of which the eight partitions
     - 341.12 mW
     - 364.10 mW
   * - Of which the top's own clock network
     - 2.40 mW
     - 2.45 mW
   * - Partition drop, ``VDD`` / ``VSS``
     - 0.247% / 0.246%
     - 0.261% / 0.261%
   * - Top drop, ``VDD`` / ``VSS``
     - 1.519% / 1.566%
     - 1.622% / 1.671%
   * - Sum over both levels, ``VDD`` / ``VSS``
     - 1.766% / 1.812%
     - 1.883% / 1.932%

Both grades stay within 3% per rail and each level within its share. ``make
check-drop-sum GRADE=1200`` is the check of the grade's sum, and it passes.
The grade draws about 7% more at both levels, mostly in the SRAMs, whose power
follows the clock, and in the LVT and SLVT logic that closed it.

Every 1.1 GHz power and drop figure here rests on sign-off's macro power of
4.593 mW a ``fakeram7_256x32``, 36.7 mW for a partition's eight. It has two
parts:

* 3.093 mW, the macro's own figure from its typical view and the workload's
  activity, the same at both corners.
* 1.5 mW, which sign-off adds to each instance by ``power.macro_mw`` from
  the partition's limits.

That is about three times the specification's assumption of 1.5 mW a macro,
so the drops above carry about three times the SRAM current that the
specification assumes. No drop was computed with 1.5 mW a macro. At
1.2 GHz the macro's own figure is 3.36 mW, 4.86 mW a macro in all (r33).

The flow's drop report before routing loads each partition with the
partition's own sign-off power at SS and refuses a run of another corner. On
release 1.0's layouts, with 42.43 mW a partition, it read 9.58 mV on ``VDD``
and 8.38 mV on ``VSS`` (1.52% and 1.33% of 0.63 V at SS) with vectorless
activity, against sign-off's 9.52 and 9.81 mV with the workload's (r15). No
later run records it.

Scan
----

Every flop is on one of 36 chains, 26,291 flops in all, of which 306 are spare
flops (32 in each partition and 50 at the top). Chains never mix clock
domains, hold at most 2,000 flops and never end on a synchronizer's first
stage. Each partition's four chains and the top's own are stitched by location
after a first global placement, snaking through one column of flops each. The
spare flops are stitched with the others, a partition's into its four chains
and the top's into the core chains 32 to 34, where no chain starts on one. The
lengths below are the release's, the same in both grades (r33,
``make check-scan-shift``).

.. list-table:: Chains (r33)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Output inverted
   * - 4k to 4k + 3, in partition ``u_chain_k`` and its end flops
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``clk_core``
     - 653, 654, 653, 654
     - first and third
   * - 32 to 34, top, and their end flops
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk_core``
     - 1,290, 1,290, 1,291
     - 34
   * - 35, top
     - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_fabric``
     - 1,508
     - no

Since release 1.3 the top's own core chains end the same way as the
partitions' chains below, in a flop ``scan_end_top_c`` for chain c beside the
west pins, which inverts them once more.

The partition's own chains hold 652, 653, 652 and 653 flops, and the second
and fourth invert. Each partition chain ends at the top in one more scan
flop, ``scan_end_u_chain_k_b`` for chain b of ``u_chain_k``, which stands in
the row channel beside the westmost partition clock pin, near the west pins.
The flop is an ``SDFHx1_ASAP7_75t_R`` whose D and SI both take the partition's
``scan_out[b]``, and whose inverted output drives the port through the pin's
buffer. It is therefore one more stage of the chain in shift and in capture
alike, and it inverts the chain once more. The wire from an east partition to
the west pins then has a whole cycle.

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
the final netlists without delays. On release 1.3's final netlists it passed
the top's 36 chains of 653 to 1,508 flops, 26,291 in all, in both grades
(r33), and it passed again on both ECO'd tops (r36).

Spare cells
-----------

Both levels carry spare cells on the base layers, so that a later change can
be made in metal alone. They come in groups of 13 RVT cells, whose mix and
ties the specification gives under Spare cells. The flow places every group
before global placement and fixes it there. The block holds 3,978 spare cells
in all, 306 of them flops.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Where
     - Distance to a spare of every kind
   * - ``toa_chain``, each of eight
     - 32
     - 416
     - 24 over the macro row, 2 in each macro pin channel
     - 15 um
   * - ``toa_combiner``, its own rows
     - 50
     - 650
     - 12 in the spine, 13 in the row channel, 12 in the column channels, 13 in the south margin
     - 22 um

The distance holds from every point of the level's rows, except two strips
narrower than the spare flop that hold no group: the partition's 0.32 um strip
east of its last macro and the top's 1.13 um west margin.

The package lists every spare of each level in
``<level>/spares/<level>_spares.tsv``, read from the routed DEF. Each row
gives the instance, its cell, its group, its place (x and y of its lower-left
corner in um, and its orientation) and its connections as pin=net. An instance
is named ``spare_<group>_<index>_<cell>`` (for example
``spare_000_09_INVx1``), and the group's tie nets are ``spare_<group>_low``
and ``spare_<group>_high``.

A metal-only change uses a spare as follows:

* Pick a group near the change from the table, and the cells in it that the
  change needs.
* Disconnect the inputs that the change uses from the group's tie net, and
  connect them to the new signals.
* Take the output to its loads. The gates' outputs are open.
* Route in metal only. No cell is added, moved, resized or removed. A change
  that removes a spare's tie connection leaves the tie cell in place, even
  when no input is left on it.
* A spare flop keeps its clock, its scan enable and its place in the scan
  chain. Its D input is the one to take off the tie. Its ``QN`` feeds the next
  flop's scan input, so a change that uses its output adds loads to that net
  and keeps the connection.

The change is proved by sign-off's frozen check (``signoff help logic``,
section frozen). The level's sign-off configuration takes a ``[frozen]``
table whose ``start`` is the database that the change started from, and whose
``keep`` holds ``base_layers``, so that every cell, fill included, must stand
where it stood.

At the top the spare flops hang on a clock tap of their own, behind the core
clock's delay run, so that they do not deepen the registers' tree. On
release 1.7's layouts, at SS on sign-off's extraction, their mean arrival is
11.3 ps after the mean of the other registers at 1.1 GHz, 16.2 ps before it at
1.2 GHz and 4.3 ps after it on the derivative, where the six spare flops of
groups 8 to 13 arrive 81 to 100 ps after the mean (r49). A change that uses a
spare flop must time its paths with that flop's own arrival. In a partition
the spare flops are sinks of the partition's tree with its other registers.

SRAM model
----------

The kit's ``fakeram7_256x32`` has a typical Liberty view only, and no layout.

* The constraints derate the macro's delays by 0.90 early and 1.10 late at
  every corner, in place of the 5% on other cells, and its setup and hold
  checks by 1.10 at both sides. Slacks of paths that touch a macro are
  estimates at SS and FF. The partition's worst hold at FF (+16.5 ps, r33)
  runs between two calibration registers and touches no macro. On the
  partition of releases 1.0 to 1.2 it was +14.0 ps and ended at a macro's
  write-data pin (r08).
* The specification assumes 1.5 mW a macro for the drop analysis, which the
  partition's limits add to each macro. Sign-off's power runs also take the
  macro's own power from its typical view and the workload's activity, 3.093
  mW a macro at SS and TT, so the power and drop figures above rest on 4.593
  mW a macro and are estimates (see `Power feed and static drop`_).
* DRC and LVS take the macro as its LEF pins, and the GDS holds it as an empty
  cell.
* The kit's simulation model ORs writes into the old word. The project
  simulates its own model, named in the sign-off configuration, and a
  gate-level simulation of the block should use that one.

Derivative
----------

``toa_combiner_tall`` is a derivative of the top for a tall, narrow slot of
the chip floorplan with the channel estimator to its south. It is revision 1
of the top in the 1.1 GHz grade (module ``toa_combiner``, sub-word reads,
``CONFIG.REVISION`` reading 1), synthesized and laid out anew from revision
1's RTL. Its ports, their names, widths, clocks and budgets, the register map,
the resets, the latency and the throughput are revision 1's, and so is
everything in this note that the list at the end of this section does not
name. It holds the eight released 1.1 GHz ``toa_chain`` partitions unchanged
(the partition's DEF has the same MD5 as the released one), so the partition's
views and figures are those of r33.

The partitions stand in two columns of four rows with the spine between the
columns. The west column holds chains 0, 1, 4 and 5 from the south, and the
east column chains 2, 3, 6 and 7, so the two chains that the adder tree sums
first face each other across one row channel (specification, Derivative).
The outline and the pins are release 1.6's, from run r44. The bumps are from
run r38, and the figures of closure and sign-off from run r39, both on
release 1.5's layout. The sign-off figures below come from a run of r39
that left out the slack, electrical, corners, parasitics, DRC, LVS and
antenna checks. Every check that it ran passed except the goals check, whose
area goal is open, so the derivative is not signed off.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 261.306 x 443.340 um, 115,847 um2 (r44). The spine between the
columns is 43.992 um wide, since it is the only way up the die for the top's
own logic. Narrower spines overflowed the global route (r38) or failed
detailed routing, at 40 um with 15,347 violations (r44). The die therefore
misses two bounds, and neither is relaxed:

* the outline's goal of 110,000 um2, by 5,847 um2 (5.3%), which stays open in
  sign-off's goals check;
* the width bound of 250 um, by 11.3 um, on which ``make check-outline``
  fails.

.. list-table:: Outline of the derivative (r44)
   :header-rows: 1

   * - Item
     - Size or place
   * - Partitions
     - 107.568 x 104.220 um, columns at x = 2.160 and 153.720 um, rows at
       y = 4.320, 116.640, 226.800 and 339.120 um
   * - Spine
     - 43.992 um, between the columns
   * - Row channels 0-1 and 2-3
     - 8.1 um, faced by the partitions' pin edges
   * - Channel between rows 1 and 2
     - 5.94 um, between the SRAM edges
   * - West and south margins
     - 2.16 and 4.32 um

The pins keep the released top's edges and layers. Every wide interface is on
the south edge on M7, in the channel estimator's order, and the clocks,
resets, test and scan pins are on the west edge on M6. The table gives each
group's span as pin centres in um from the die's south-west corner, read from
the derivative's final DEF. The order of the pins inside each group is given
in the interface (Pins of the tall derivative).

.. list-table:: Pins of the derivative by group (r44)
   :header-rows: 1
   :widths: 46 10 8 36

   * - Group
     - Edge
     - Layer
     - Span
   * - ``cir0_*``, ``cir4_*``, ``cir1_*``, ``cir5_*``, under the west column
     - south
     - M7
     - x = 3.344 to 108.560
   * - ``res_valid``, ``res_data[47:0]``, ``res_ready``
     - south
     - M7
     - x = 110.864 to 126.032
   * - AHB-Lite, ``ahb_hsel`` to ``ahb_hresp``
     - south
     - M7
     - x = 126.352 to 152.592
   * - ``cir2_*``, ``cir6_*``, ``cir3_*``, ``cir7_*``, under the east column
     - south
     - M7
     - x = 154.960 to 260.112
   * - ``scan_in``, ``scan_en``, ``test_mode``, resets, clocks, ``scan_out``
     - west
     - M6
     - y = 218.448 to 229.200
   * - ``clk_core``, ``clk_fabric``
     - west
     - M6
     - y = 223.504 and 224.144

Each estimator bus takes about 26 um of the south edge, where the released
top gives it about 52 um. The west pins stand at the channel between rows 1
and 2, about the die's mid-height.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Both clocks enter at the middle of the west edge and run along the channel
between rows 1 and 2 to a hub at the spine's middle (x = 133.716 um), where
``clk_core`` splits into the partitions' tap and the delay run to the top's
registers, as on the released top. The insertion delay below is sign-off's
mean clock arrival at the top's own registers (the figures
``clock_arrival_*``), the same in both modes. The port budgets count from it,
so the chip's tree must take the derivative's own figures.

.. list-table:: Insertion delay at the top's registers, sign-off's clocks check
   :header-rows: 1

   * - Pin
     - Corner
     - Derivative (r39)
     - Revision 1's top (r36)
   * - ``clk_core``
     - SS
     - 403.0 ps
     - 399.1 ps
   * -
     - TT
     - 301.5 ps
     - 302.4 ps
   * -
     - FF
     - 244.7 ps
     - 247.5 ps
   * - ``clk_fabric``
     - SS
     - 298.4 ps
     - 298.9 ps
   * -
     - TT
     - 227.2 ps
     - 229.5 ps
   * -
     - FF
     - 187.1 ps
     - 189.0 ps

The core clock comes 3.9 ps later at SS and 0.9 and 2.8 ps earlier at TT and
FF, and the fabric clock 0.5 to 2.3 ps earlier. In ``func`` at SS the port
registers' skew is 10.9 ps on ``clk_core`` (at most 45.5 ps) and 6.5 ps on
``clk_fabric`` (at most 125 ps). Sign-off's skew over the top's own registers
is 75.3 ps, and the worst clock-pin slew is 27.9 ps at TT against 60 ps
(r39).

Sign-off counts only the top's own registers. The flow's extraction of the
finished layout (``make top-clock-report TOP_LEVEL=toa_combiner_tall``, r39,
SS) also gives the partitions' side:

* the eight partition clock pins arrive at 251.2 to 252.1 ps;
* the top's 3,909 registers arrive at 426.8 ps on the mean, and the
  partitions' registers at 428.1 to 429.0 ps, counted as their pin's arrival
  plus the 176.9 ps that the partition's view gives from its pin;
* all 24,853 core registers arrive at 428.2 ps on the mean, and the 1,508
  fabric registers at 314.2 ps.

The partitions' registers thus arrive within 2.2 ps of the top's own, where
on the released top they arrive about 14 ps later (r30). Each partition clock
pin has one ``BUFx4_ASAP7_75t_R`` balance buffer in the final netlist, where
the released top has ``BUFx6f_ASAP7_75t_SL``. The flow's figures are
estimates, and the port budgets count from sign-off's.

Bumps and static drop
~~~~~~~~~~~~~~~~~~~~~

Each partition's SRAMs stand along its edge away from its pins, so the
derivative has four SRAM bands: at the south and north edges and on both
sides of the channel between rows 1 and 2. Its bump list,
``signoff/toa_combiner_tall.bumps.toml``, is written by the bump script from
the derivative's grid, and the figures below are counted from it and from the
script's log (r38).

* The bumps stand in 17 rows and 11 columns, 187 in all. A row stands over
  the middle of each SRAM band (y = 25.32, 199.86, 247.80 and 422.34 um), and
  the rows between are spread evenly, 24.93 um apart between an outer and an
  inner band and 23.97 um apart between the two inner bands. The columns are
  24.93 um apart, from x = 7.2 to 256.8 um.
* Neighbouring bumps alternate between the rails, 94 on ``VDD`` and 93 on
  ``VSS``. Each rail repeats at 49.86 um along a row and at 47.94 to 49.87 um
  along a column, within the 50 um pitch of the plan.
* Each bump is a 16 um pad that feeds its rail at points 4 um apart along
  every M9 strap of that rail under the pad, 1,196 points on ``VDD`` and
  1,084 on ``VSS``.

The shares of the 3% static drop per rail are the released ones, and the two
levels' drops add. The table adds the partition's drop from its own sign-off
run to the derivative's, rail by rail, as for the released top (see `Power
feed and static drop`_). We added them from the two runs' reports, and ``make
check-drop-sum`` was not run on the derivative.

.. list-table:: Static drop of the derivative at SS, of 0.63 V (estimates)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Fed from
   * - ``toa_chain`` (r33)
     - 0.8%
     - 0.247% (1.55 mV)
     - 0.246% (1.55 mV)
     - its 19 M6 supply pin shapes a rail
   * - ``toa_combiner_tall`` (r39)
     - 2.2%
     - 1.357% (8.55 mV)
     - 1.490% (9.39 mV)
     - the bump points above
   * - Sum per rail
     - 3%
     - 1.604%
     - 1.736%
     -

The worst top point on ``VDD`` is the supply connection of ``u_chain_1``, and
on ``VSS`` that of ``u_chain_2`` (r39). The derivative draws 350.85 mW at SS
on the top's workload, with each partition at the 42.64 mW of its own run,
so 9.73 mW is the top's own cells (r39, estimates). Revision 1's top draws
349.99 mW, 8.87 mW of it its own (r36).

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Against revision 1's top of the 1.1 GHz grade, the chip sees the following
changes:

* Outline: 261.306 x 443.340 um (115,847 um2) in place of 482.868 x 224.640
  um (108,471 um2), with the partitions in two columns of four rows.
* Pins: the same names, edges and layers, at the places in the table above.
  The south groups span x = 3.344 to 260.112 um in place of 3.536 to 481.488
  um, and the west pins y = 218.448 to 229.200 um in place of 109.136 to
  119.888 um.
* Bumps: 94 on ``VDD`` and 93 on ``VSS`` in 17 rows and 11 columns, in place
  of 90 a rail in 9 rows and 20 columns, landing on the derivative's own M9
  straps.
* Insertion delay: ``clk_core`` 403.0 ps and ``clk_fabric`` 298.4 ps at SS,
  in place of 399.1 and 298.9 ps, and the other corners as in the table
  above.
* Static drop: 1.604% on ``VDD`` and 1.736% on ``VSS`` over both levels, in
  place of 1.766% and 1.812%.
* Hand-off: ``make handoff TOP_LEVEL=toa_combiner_tall`` writes the package to
  ``build/handoff_tall/``, from the derivative's build and sign-off run and
  the released partition's. It holds the files of the base package under the
  module names ``toa_chain`` and ``toa_combiner``, and no change or mask list,
  since the derivative is a new layout and not a metal change. ``make
  handoff-flat`` takes the same setting. The package of r39's layout (r41)
  holds 243 files; its partition views agree with the top's timing within
  1.9 ps in both modes and with flat timing within 3.3 ps, against 5 ps.
* Misses: the die is over the outline's goal of 110,000 um2 by 5.3% and over
  the width bound of 250 um by 11.3 um. Both stay open.
* Later revisions: ``CONFIG.REVISION`` is part of the synthesized read logic,
  so a later metal revision of the derivative sets it with spare gates, as
  revision 1 did on the released top (specification, Derivative).

What sign-off left unproven
---------------------------

The sign-off command passed every check that applied at both levels of the
1.1 GHz grade, the partition (r33) and the ECO'd top (r36). Its notes say
what it left out:

* Equivalence of netlist and RTL was checked with ``scan_en`` at 0, and the
  scan outputs were not compared. The chains are covered by the ``shift``
  timing and the project's shift simulation.
* Part of that comparison rests on 20,000 random cycles rather than proof:
  1,245 of 8,133 compare points in the partition (squarer cross terms) and 43
  of 16,927 at the top (threshold product).
* The crossing check did not search ``shift``, and takes an input that the
  constraints time against a clock as synchronous. It checks structure only,
  and leaves Gray coding, pulse widths and the data's stability to the bench.
  In ``func`` it verified the reset entry (both pins reach only their
  synchronizers' first stages) and found no unlisted crossing. The reset's
  test-mode path is covered by ``make check-reset-bypass`` alone.
* The top is timed by the partitions' Liberty views, not flat. The project's
  flat timing covers both levels.
* Power comes from a simulation without cell delays, so glitch power is left
  out. The drop is static, with ideal sources.
* One set of RC rules serves the slow and the fast corner.
* The DRC deck ran on 36 of the partition's 121 windows and 226 of the top's
  1,127. Markers in rules that a stock block breaks too are not judged: 20,462
  in 11 rules in the partition and 189,062 in 15 at the top.
* The kit has no LVS deck. Metal and vias were traced to
  the cells' pins without device extraction, and at the top the partition was
  traced to its pins and not checked inside.
* Nets with a non-default rule were held to the LEF's spacing, not to that
  rule's. Neither Liberty nor the constraints limit fanout, so fanout was not
  checked.
* Two control mutants of the partition's draw (90 and 96) were set aside by
  rule without proof and redrawn. The partition's scores of 30 of 30 and 20 of
  20 are those of its own bench, its design bench since r16.
* Three mutants of the top's draw survive (7, 29 and 97, r36), as in r11.
* The top lists 15 constant outputs (``ahb_hrdata[31:17]``) and 17 unread
  inputs (``ahb_htrans[0]``, ``ahb_hwdata[31:16]``) with their reasons.
* Antenna, rebuilt and faults had nothing to judge at either level, nor frozen
  and levels at the partition. The kit has no antenna rules, no rebuilt view or
  fault is listed, and the partition freezes nothing and holds no hardened
  block. The ECO'd top's frozen check passed its 21 items against release
  1.3's routed top (r34), and the record check compared the recorded figures
  of both levels (r36).
* The top's constraints check noted that the design description gives the
  flow both modes' constraints, while the main mode reads only the functional
  ones.

Open items
----------

* The placed design holds 198,552 (1.1 GHz) or 199,855 (1.2 GHz) cells with
  3,978 spares against the first estimate of about 217,000, with the
  interpolator at its largest allowed length (r01, r08, r33).
* Mutants. The partition's own bench catches every mutant of four draws
  (r16); five that hold its ingest clock gate open were set aside by
  sign-off's own rule with no proof of ours. Of the top's four draws, mutant
  105 of draw 23 survives: bit 15 of the sequence number first rises after
  32,768 measurements, which no bench run reaches. Ten survivors that are
  terms of a partition's datapath clock gate, and the inverted macro clock
  of draw 11, are shown equal at the top's ports by ``make prove``, with our
  own models of the clock-gate cell and the SRAM, and mutant 97 by the
  load-state proof (r11, r17). The mutants check still counts them as
  survivors.
* The equivalence of RTL and netlist leaves the compare points above to random
  cycles.
* On release 1.0's layouts the top's drop report before routing read 1.52% of
  0.63 V at ``VDD`` with vectorless activity, against sign-off's 1.51% at SS
  with the workload's (r15). No later run records the report.
* The top's die is 108,471 um2 against its goal of 108,500 um2.
* The derivative's die is 117,619 um2 against its goal of 110,000 um2 and
  265.302 um wide against its bound of 250 um (r38). Its sign-off run of r39
  left out the timing, electrical, DRC and LVS checks, and no hand-off
  package of it has been written (see `Derivative`_).
* The top's tree now moves by at most 4 ps with one more site of spine, but
  that layout missed ``res_data[23]`` by 8.4 ps and the hold of
  ``scan_in[3]`` into ``u_chain_0`` by 5.0 ps at 1.2 GHz (r33). A change of
  the top's placement at 1.2 GHz needs its own sign-off.
* DRC over every window stays open, since sign-off's draws favour windows
  with cells. The stand-in checked the windows that no draw reached on
  release 1.3's layouts, leaving out the top's windows over partitions (r32).
  On the ECO'd tops it checked every window with a changed wire and every
  never-drawn window over a partition, in both grades (r35).
* The 1.2 GHz partition counts on 60 ps of the top's wire at its scan inputs
  (see `Speed grades`_). Flat hold across the hierarchy checks it inside this
  top, and a chip that places the partition by itself must meet it.
