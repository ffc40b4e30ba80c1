Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults with a failing case each.
A second reading of the plan added cases S1 to S4. Each row gives the fix that
is now in the specification and the bench run or flow run that covers it. The
bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first path equals the peak, so p[f+1] has not arrived at capture. A first flag at the oldest entry has lost p[f-1].
     - serious
     - The history keeps 49 powers and 48 flags. When f is the current sample, p[f+1] is captured one cycle later unless a newer peak replaces the candidate. The edge status is given only at taps 0 and 1023.
     - ``detection``
   * - R2
     - Back-to-back measurements. The history still holds flags of taps 976 to 1023 of the previous one, so the arrival wraps to about 1022.
     - serious
     - Flags, peak and candidate are cleared at sample 0 of each detection pass. The search stops at tap 0.
     - ``detection``
   * - R3
     - The datapath clock gate closes when the next ingest starts and freezes taps 1016 to 1023 in the pipeline.
     - serious
     - The datapath gate stays open while any read or stage holds a valid sample. The ingest gate follows the ingest state alone.
     - ``workload``, ``detection``
   * - R4
     - Gated registers see no edge during a synchronous reset, so ``pwr_valid`` stays unknown.
     - serious
     - The synchronized reset is ORed into every gate enable. The minimum reset lengths cover the gate latch and two edges.
     - ``random`` with a random start state, four-state check (``make check-four-state``)
   * - R5
     - Fabric reset during an AHB write answers OKAY while the write is lost.
     - serious
     - ``ahb_hreadyout`` is low through the reset, and the slave leaves reset with a two-cycle ERROR (see S3).
     - ``fabric_resets``
   * - R6
     - ``res_ready`` low for 3,000 cycles makes the next record overwrite the waiting one.
     - serious
     - The detection pass starts only with the result register free. Back-pressure then holds the buffers and ``cir*_ready``.
     - ``stalls``
   * - R7
     - A lone core reset mid-ingest shifts the unframed stream for every later measurement.
     - moderate
     - The estimator restarts each stream at beat 0 after a core reset. This is an integration rule.
     - ``core_resets``
   * - R8
     - A snapshot between three calibration writes gives one measurement a mixed calibration.
     - moderate
     - Staging and committed sets with a commit write. ``STATUS.COMMIT_SEQ`` names the first measurement that used a commit.
     - ``calibration``
   * - R9
     - Top drop with point bumps at 50 um reads 3.0 to 4.3%, over the top's 2.2% share.
     - moderate
     - Bumps at 50 um or less, each a 16 um pad footprint on the M9 straps, with a row over each band of edge macros.
     - Sign-off drop analysis of the top, drop sum over both levels
   * - R10
     - A square partition at 52% is narrower than the 103 um macro row.
     - moderate
     - Partition width from the macro row, height from utilization.
     - Floorplan target check in CI (``make targets``)
   * - R11
     - Sizing N to 217,000 synthesized cells ignores hold, tree and repair buffers.
     - moderate
     - N is chosen on the predicted placed count and confirmed at the first placement.
     - Cell counts at synthesis and placement in the run records
   * - S1
     - The fit is centred on a rising edge. Powers 10, 20, 40 give an offset of -1.5 against the rise, 10, 20, 29 give +9.5, and 10, 20, 30 divide by zero.
     - serious
     - When a - 2b + c is zero or positive the division is skipped and the offset is half a tap towards the larger neighbour, marked clamped.
     - ``detection``
   * - S2
     - The snapshot is taken while the core waits for data, before software commits, so the next NDP uses old calibration.
     - serious
     - The partition reports its first accepted beat (``buf_start``), and the snapshot is requested on the first one from any chain. A commit completed before that beat applies.
     - ``calibration``, ``probe``
   * - S3
     - An AHB transfer held through fabric reset either performs a write that no master issued or loses a real one.
     - serious
     - The held address phase resets to idle, and the slave always leaves fabric reset through a two-cycle ERROR response.
     - ``fabric_resets``
   * - S4
     - Beats accepted between the assertion of the core reset and the clearing of ``cir_ready`` shift a stream permanently.
     - moderate
     - ``cir_ready`` is cleared one edge before the ingest logic resets, and the estimator holds ``cir*_valid`` low from the assertion of ``rst_core_n`` until its release.
     - ``core_resets``

The 1.2 GHz speed grade
-----------------------

The 1.2 GHz grade keeps the architecture, the RTL, the bench, the outlines and
pins, and the specification's targets, and runs ``clk_core`` at 0.833 ns with
25 ps of setup uncertainty in ``func``. Since the architecture does not
change, the points that the grade raises are listed here with what answers
each, rather than failing cases against the plan. Runs r25 to r27 close the
grade on the layouts of commit b428560, r28 gives the power of both grades,
and r29 is the grade's release build, with the runs with ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - ID
     - Point
     - Answer
     - Covered by
   * - G1
     - How far the released layouts are from 0.833 ns, measured before any change.
     - Timed on sign-off's extraction with the grade's constraints: partition -41.2 ps, top -3.4 ps, flat -41.7 ps, with every partition pin passing (+10.8 ps at the worst). Every failing path is logic depth in the interpolator's multipliers and the power stage, on cells that have a faster Vt in the same footprint.
     - r21
   * - G2
     - Two grades must come from one flow, with no second copy of a script or constraint.
     - ``GRADE`` (1100 or 1200) selects the levels and build folders. The partition's and the top's functional constraints read the grade and set 0.909 ns and 27.3 ps or 0.833 ns and 25 ps. ``signoff/toa_chain_1200.toml`` and ``signoff/toa_combiner_1200.toml`` give the grade in each mode and run the power workload at 0.833 ns. The partition is synthesized at the 1.1 GHz period in both grades and keeps the released core (105.408 x 102.06 um), and the flow's own repair (Vt swap and sizing) closes the grade after placement. In the grade the top's partition clock pins may take two balance buffers, the top keeps the released spine of 38.448 um (``fixed_spine``), and the partition's scan inputs count on 60 ps of the top's wire. A clean clone of commit b428560 rebuilt the 1.1 GHz grade with ``make signoff`` in 32.5 minutes, with SIGNOFF PASS at both levels and layouts byte for byte those of release 1.1 by DEF.
     - ``make signoff`` and ``make signoff GRADE=1200``, r25, r26, r27, r28
   * - G3
     - The grade must sign off on everything the 1.1 GHz grade does.
     - Whole sign-off runs of both levels with ``--record`` gave SIGNOFF PASS: partition +21.1 ps setup at SS and +15.1 ps hold at FF (28 checks), top +19.9 ps and +14.8 ps (29 checks, levels included). Flat ``func`` timing on sign-off's extraction reads +19.3 ps setup at SS and +14.8 ps hold at FF, and ``make handoff-flat`` holds the partition's views within 4.1 ps of it in both modes at every corner. The drop sum, SLVT share (18.65% of 197,413 cells), latency, channels, routing layers, scan shift through all 36 chains and the memory map pass at 1.2 GHz, and the grade's package passes its manifest. The runs with ``--release`` are those of the release build.
     - ``signoff run`` on ``toa_chain_1200`` and ``toa_combiner_1200``; ``make check-flat-timing``, ``handoff-flat``, ``check-drop-sum``, ``check-vt-mix``, ``check-latency``, ``check-channels``, ``check-layers``, ``check-scan-shift`` and ``handoff``, each with ``GRADE=1200``; r27, r29
   * - G4
     - A faster clock draws more power, and the drop shares assume 1.5 mW a macro.
     - Power and drop of both grades at SS on the workload at each grade's period, side by side below. The grade draws 7.3% more at the top, and both grades hold the drop within 3% per rail and each level within its share.
     - r28, ``make check-drop-sum GRADE=1200``
   * - G5
     - Sign-off's DRC draws never reach every window of either die.
     - The flow's deck runs on every window that no draw reached, once it agrees with sign-off on windows of the default draw. On the 1.1 GHz layouts it agrees with sign-off on the default draws of both levels and passes the partition's 29 windows that no draw reached. The target follows ``GRADE``, but it has not been run on the 1.2 GHz layouts, whose windows are checked by the draws of the sign-off runs alone.
     - ``make drc-windows``, ``make drc-windows-case``, r22
   * - G6
     - The project quoted two flat figures, one on the flow's extraction and one on sign-off's.
     - ``make check-flat-timing`` reads sign-off's extraction and the top run's reference registers in the hand-off's flat session, so it gives the same figure as ``make handoff-flat``. The flow's reading is kept only as an estimate for layouts with no sign-off run.
     - r24, and at 1.2 GHz r29
   * - G7
     - The top's merged views were held to the top's timing in ``func`` only.
     - ``make handoff`` reads each view into the harness in ``shift`` as well and holds it within 5 ps at SS, TT and FF. ``make handoff-views-case`` refuses a view whose mode select is inverted. The 1.2 GHz package (241 files) passes.
     - r24, r29, ``make handoff``
   * - G8
     - Mutant 105 of the top's draw 23 (bit 15 of the sequence number) changes a record only after 32,768 measurements, which no bench run reaches.
     - The sequence number is proved at the top's result port by k-induction over every counter value, the wrap included. Two bad sequencers are refused. The RTL is the same in both grades.
     - ``make prove``, ``make prove-case``, r23
   * - G9
     - A chip that takes either grade needs one outline and one pin placement for the block.
     - Closed. The top's floorplan sized its spine from the top's own cell area, which gave a 1.2 GHz die 0.108 um narrower, with 361 south pins 64 or 128 nm further west. The grade now takes the released spine of 38.448 um, and its die (482.868 x 224.640 um) and every pin are those of the 1.1 GHz grade. The floorplan stops if the top's cells ever need a wider spine. The partition's LEF is one file in both grades.
     - r27, by comparing the two builds' DEF files
   * - G10
     - The grade's partition relies on the top for the hold of its scan inputs.
     - ``scan_in[*]`` of ``toa_chain`` counts on at least 60 ps of the top's wire in both modes at 1.2 GHz, which removed up to 116 ps of hold buffers that made the top's scan-input paths into the far column miss setup. The top repairs hold where its own wire is shorter. Flat hold across the hierarchy checks the assumption, and the hand-off note states it for integrators.
     - ``make check-flat-timing GRADE=1200`` (hold in both modes), r27, r29

.. list-table:: Power at SS on each grade's workload (estimates, SRAMs at their typical view plus 1.5 mW)
   :header-rows: 1

   * - Level
     - 1.1 GHz (r15, r28)
     - 1.2 GHz (r28)
   * - ``toa_chain``
     - 42.43 mW
     - 45.45 mW
   * - ``toa_combiner``, with eight partitions
     - 347.82 mW
     - 373.09 mW
   * - Static drop summed over both levels, ``VDD`` / ``VSS``
     - 1.758% / 1.804%
     - 1.881% / 1.930%

Spare cells and a steady top clock tree in release 1.3
------------------------------------------------------

Release 1.3 keeps the architecture, the RTL, both grades' outlines and pins,
and the specification's targets. It adds spare cells at both levels in both
grades, a top clock tree that the flow holds steady, and DRC over every window
of the new layouts. The plan for the spares and the tree was reviewed against
the requirements, the released project and the limits, and cases S5 to S9
were fixed in it before the work began. The points that the release raises
are listed after them as H1 to H5, with what answers each. Run r30 traces and
fixes the top's clock tree, r31 covers the spare cells, r32 the DRC windows of
the new layouts, and r33 is the release build.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S5
     - Spares in the partition's netlist at about 2% (410 cells, about 43 um2) against the 11.8 um2 that the floorplan's 52% derivation leaves at the fixed core height. The next row pair gives 11,269 um2, over the limit of 11,250.
     - serious
     - The spares enter by a flow stage after the floorplan, so the core height is derived without them and the outline stays as in release 1.2. The partition's 32 groups add 45.7 um2. The utilization check counts them against their budget of 0.53 and refuses a spares DEF over it.
     - ``make check-utilization`` with the spares counted, ``make check-utilization-case`` (spares over the budget), floorplan of both grades at the released outline, r31
   * - S6
     - Spares in the top's netlist widen the spine, which is sized from the top's own cell area. At 1.1 GHz the die reaches 108,532 um2, over 108,500, and the south pins move. At 1.2 GHz the fixed spine is exceeded.
     - serious
     - The spares enter the top after its floorplan and take free rows of the spine, the row and column channels and the south margin, so the spine's sizing never counts them. Both grades take the released spine of 38.448 um (``fixed_spine``), and the floorplan stops if the top's own cells would fill more than 36% of it.
     - The top's die and pins against release 1.2's DEF in both grades, r31, r33
   * - S7
     - Spare flops with tied clocks or off the chains fail the project's scan check (every SDF flop on a chain, one clock a chain) and the specification's rule that every flop is on a chain.
     - serious
     - Each spare flop takes ``clk_core`` and ``scan_en`` when it is placed and is stitched into the chains by location with the other flops. Only its D input is tied, to the group's TIELO. The spare flops are sinks of the clock tree, and at the top they hang on a tap of their own. The scan insertion entry of every level's sign-off configuration names the spares and why no output reads them.
     - ``make check-scan-shift`` through every chain, ``make check-spares`` (count of each kind), r31
   * - S8
     - A per-grade fallback that keeps release 1.2's layouts cannot be rebuilt from the new checkout with one RTL and one flow.
     - serious
     - No RTL change and no per-grade copy of a script. A grade that cannot close ends SIGNOFF OPEN with its miss listed, and its released layouts remain those of release 1.2, built from that release's commit.
     - Release record, r33
   * - S9
     - Script-built branches to the partitions' clock pins fix their delay before the leaves exist, and leave only balance buffers, which only add delay, to absorb a 40 ps spread. A moved mean latency shifts every port budget against the latency that the hand-off and integration notes publish (399.5 and 472.0 ps).
     - serious
     - The script builds only each clock's trunk, its taps and its delay run. The partitions' clock pins stay sinks of the tree builder below their own tap, balanced by the latency that the partition's view gives. The timer tunes each delay run to its clock's target latency, which is set so that sign-off's mean stays at the published figure, and the notes take the release run's figure.
     - Perturbation run with one more site of spine (``SPINE_EXTRA_SITES=1``), sign-off's clocks check, the hand-off and integration notes, r30, r33

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - ID
     - Point
     - Answer
     - Covered by
   * - H1
     - Which spare cells a metal-only change can count on, and how many, at each level.
     - Groups of 13 RVT cells: the design's scan flop ``SDFHx1``, NAND2, NOR2, two inverters, ``BUFx2``, ``BUFx4``, AO22 (the kit has no two-input mux), XOR2, AOI21, OAI21, tie-high and tie-low. The partition holds 32 groups (416 cells) with every point of its rows within 15 um of a spare of every kind, and the top 50 groups (650 cells) within 22 um. The partition's spares count against a utilization budget of 0.53.
     - The specification's Spare cells section, ``make check-spares``, ``make check-spares-case``, ``make check-utilization`` with its spare budget and ``make check-utilization-case``, r31
   * - H2
     - At which stage the spares are placed, and what keeps them in place.
     - A flow stage after the floorplan and power grid and before global placement places the groups from the floorplan's rows, on a cover of radius 12 um in the partition and 20 um at the top, and fixes them, so no later stage moves them. Their gates and tie nets are dont-touch for every repair. The stage stops when its group count differs from the level's settings.
     - The spares stage of both levels' flow, ``make check-spares`` (every spare FIXED in the final DEF), r31
   * - H3
     - Spare flops must be on the clock tree and on the scan chains.
     - Every spare flop is clocked by ``clk_core``, takes ``scan_en`` and is stitched into a chain, a partition's into its four chains and the top's into the core chains 32 to 34. At the top the spare flops hang on a tap of their own behind the core clock's delay run, so that they do not deepen the registers' tree, and they arrive later than the registers' mean (r30, r31).
     - ``make check-scan-shift`` through every chain, sign-off's clocks check, r31
   * - H4
     - The top's clock latency moved by 40 ps between two layouts one site of spine apart (r27), so a rebuild after any change could land elsewhere.
     - The flow builds each clock's trunk and taps by script from the floorplan, from the west pin along the row channel to the middle of the spine, where ``clk_core`` splits into the partitions' tap and a delay run to the taps of the top's registers and spare flops. The tree builder works below the taps only. The partitions' clock pins stay its sinks, balanced by the latency of their views. The timer tunes each delay run to its clock's target latency at the clock tree stage and again at the ECO stage on the extracted wires, where the balance buffers at the partitions' clock pins and the clock gates are chosen again too. One more site of spine moved every partition clock pin by at most 3.8 ps and sign-off's mean by 3.9 ps, against 40 ps before (r33).
     - Perturbation run with one more site of spine (``SPINE_EXTRA_SITES=1``), sign-off's clocks check, r30, r33
   * - H5
     - DRC over every window of the new layouts, with the SRAM pins in the stand-in's clips.
     - The partition's clips carry the SRAM LEF pins as sign-off's do (signal pins and supply straps, flat on M4, with no obstructions), and the top's clips carry none. A marker that a clip of the pins alone gives too is left out. On both grades' default partition draws the clips' M4 and the counted markers then equal sign-off's rule for rule, where M4.S.2 and M4.S.3 markers had differed, and spacing from the routing to the pins is checked in every partition window. The case also plants an M4 stub by an SRAM strap, which only the pins reveal.
     - ``make drc-windows`` on every partition window and the tops' never-drawn top-level windows in both grades (the tops' windows over partitions not run), ``make drc-windows-case``, commit b06a19a, r32

Metal revision 1 in release 1.4
-------------------------------

Release 1.4 changes the top's function in metal alone on release 1.3's base
layers: sub-word reads and a ``REVISION`` field in ``CONFIG``. The plan for it
was read against the requirements, the released project and the sign-off
command's help before the work began. Its findings, each fixed in the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench compares the slave's outputs with the reference model every fabric cycle, and the locked model refuses every access that is not a word at a word address, decodes the whole byte address and reads ``CONFIG`` without the field. On the changed RTL the register-map checks at the start of every run mismatch (a halfword read of ``SCALE`` gets OKAY against ERROR, ``CONFIG`` reads 0x105 against 0x005), so every run fails, and with it gatesim, coverage, mutants and power.
     - serious
     - A model of revision 1 (word-indexed decode, the sub-word rule, the field) is a patch of the locked model, written before the RTL patch and named as the revision 1 levels' model and in their bench files. The per-cycle comparison counts among the bench's changed checks.
     - The revision 1 bench on revision 1's RTL in sign-off's bench, coverage and mutants checks and gatesim on the ECO'd netlists; the cross-run of revision 1's bench on the base RTL, r34
   * - E2
     - A bench run stops at its tenth mismatch, and the changed checks give about six at the start of every run, so revision 1's bench on the base RTL stops before any unchanged check runs.
     - moderate
     - Both cross-runs use copies with the cap lifted (``eco/uncapped.patch``), stated in the change's notes. The bench that sign-off runs keeps the cap.
     - ``make eco-cross-runs`` and ``make eco-cross-runs-case`` in CI, r34
   * - E3
     - ``[[inserted]]`` has no key for cell names, and the structure check judges constant outputs and unread inputs at ports only, so an ``[[allow]]`` of spare instances matches nothing and fails.
     - moderate
     - The base configuration's ``[[inserted]]`` and ``[[allow]]`` entries carry over unchanged in name, and only the ``[[inserted]]`` reason names the spares that the change uses.
     - Sign-off's structure and equivalence checks on both ECO'd tops, r34
   * - E4
     - The grid has followpins on M1 and M2, straps on M5 to M9 and vias between them, and spare pins are on M1 with signals from M2. A frozen layer list taken from the grid's layers fails at M2.
     - moderate
     - No supply shape changes. The specification names the change's layers (M1 to M3 with V1 and V2), and the frozen list holds every layer above them: from V3 at 1.1 GHz and, since the router moved four neighbours' V3 vias there, from V4 at 1.2 GHz.
     - Sign-off's frozen and grid checks on both ECO'd tops, the mask list of the hand-off package, r34
   * - E5
     - Changed copies of RTL or bench files would miss a later fix in ``rtl/`` or ``tb/``.
     - moderate
     - The RTL, model and bench changes are patches under ``eco/``, applied by make to copies, without fuzz for the bench.
     - ``make eco-sources`` in CI and in every ``make signoff``
   * - E6
     - About 12 core-hours of window DRC beside the clean-checkout sign-off runs. Release 1.3's first clean run lost its top sign-off to the machine's memory with three runs at once, and each grade now signs off two tops.
     - moderate
     - The window DRC runs apart from the clean-checkout runs.
     - The DRC record r35 and the release record r36, with their times

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - ID
     - Point
     - Answer
     - Covered by
   * - R1
     - The change is written down first, then the model, then the RTL, as patches.
     - The specification's Revision 1 section and the interface's size and alignment table state both releases. ``eco/model.patch`` gives revision 1's model. ``eco/rtl.patch`` changes two lines of the slave's refusal and adds one line to the register file's read of ``CONFIG``. The RTL patch lints with the same warnings as the base files.
     - Sign-off's design and rtl checks on the revision 1 levels, ``make eco-sources``
   * - R2
     - Revision 1's bench keeps every locked check but those that the change makes wrong, adds the new checks to existing runs and fails where expected on the other RTL.
     - The change's notes name the four changed checks with their replacements and the new checks with their runs. The cross-runs fail in all twelve runs where expected and nowhere else, judged by ``eco/cross_runs.py``.
     - ``make eco-cross-runs`` and its case, sign-off's bench, coverage and mutants checks, r34
   * - R3
     - One ECO script for both grades, on the finished base top, with spares nearest the slave, no cell changed, the changed nets alone routed on the lowest layers, and timing met in both modes at every corner.
     - ``eco/revision1.tcl`` finds every base net by port, name or driver in the grade's own database, maps 24 gates onto the five groups nearest the slave, prints every connection cut or made, and routes only the touched nets on M2 and M3. It writes the DEF, netlist and SPEF, and make streams the GDS.
     - Sign-off's frozen, equiv, rtl, gatesim, slack and electrical checks on both ECO'd tops, the change list of the hand-off package, r34
   * - R4
     - Configurations of the ECO'd tops with the base's locked limits, a frozen table, zero-cell goals, and ``equiv`` against the resynthesised RTL with no undecided point.
     - ``signoff/toa_combiner_eco1.toml`` and ``signoff/toa_combiner_1200_eco1.toml`` include the base limits and hold the frozen table and four goals of 0. ``make eco-synth`` resynthesises revision 1's RTL with the base's script and settings. Every compare point outside the slave came out proved, the threshold product included, with nothing listed away.
     - Sign-off's lock, frozen, goals and equiv checks, r34
   * - R5
     - Both grades signed off from clean checkouts, with the base DEFs equal to release 1.3's.
     - ``make signoff`` builds and signs off the partition, the base top and the ECO'd top, and ``make check-eco-base`` compares the grade's partition and base top DEFs with release 1.3's checksums (``eco/release_1_3.md5``).
     - ``make check-eco-base`` and its case, the release record r36
   * - R6
     - DRC of every window with a changed wire, and of the tops' never-drawn windows over partitions.
     - ``make eco-drc-windows`` cuts both lists from the base top's window table and runs the stand-in on the ECO'd top's clips.
     - ``make eco-drc-windows`` and its case, r35
   * - R7
     - Hand-off of revision 1 with the change list, the mask list and the driver's register-map change.
     - ``make handoff TOP_LEVEL=toa_combiner_eco1`` (and the 1.2 GHz level) makes the package with ``change_list.txt`` and ``mask_list.txt``. The integration note gives the driver's change.
     - ``make handoff``, ``make handoff-flat``, ``make handoff-eco-case``, r36
   * - R8
     - The 1.2 GHz top view's hold miss of ``ahb_hready`` in shift.
     - The view writer, with ``scan_en`` held at 1 by case analysis, saw through three slave flops that share one scan chain at 1.2 GHz and read that hold 4.5 to 8.6 ps tighter than the top's own timing. The shift view is now written with a false path from ``scan_en``.
     - ``make handoff-views`` in both grades, r37

The tall derivative
-------------------

The tall derivative (``toa_combiner_tall``) places the same block and the
released partitions in two columns of four rows at 1.1 GHz, with revision 1's
function. Its plan was read against the requirements, the released top's
floorplan, constraints and reports, and the locked limits before the layout
work began. The findings were fixed in the plan as below, the fix of T2 in
part and that of T3 with a floor that followed from routing. The points that
the derivative raises are listed after them as D1 to D8. Run r38 records the
floorplan and placement, r39 closure and sign-off with the perturbed build,
r40 the DRC windows and r41 the release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Placement is judged with ideal clocks, but each partition's views carry 166.4 ps of its own clock latency, and the built tree reaches the partitions' clock pins about 198.5 ps before the top's mean arrival. On the released top ``cir0_valid`` into ``u_chain_0`` has 197.6 ps from port to pin against 396.1 ps with ideal clocks. Every path into a partition reads 198.5 ps too good at placement, and every path out of one too bad, four times the real slack of +49.4 ps.
     - serious
     - Placement is timed with the partitions' clock pins at the arrival that the released top's tree gave them against its registers' mean (-201.0 ps early, -167.6 ps late at SS on the flow's extraction), since with ideal clocks the timer puts a pin only its view's clock tree path ahead. After the clock tree stage the boundary is reported again on the trial route, and both figures are recorded.
     - Placed timing in r38, the boundary report after the tree (``flow/toa_combiner/report_cts.tcl``) and sign-off's timing in r39
   * - T2
     - The plan named the command, power and scan paths as the ones that the outline lengthens, and they keep 600, 700 and 92 ps. The binding paths are the estimator inputs (``cir0_valid`` +49.4 ps, ``cir1_valid`` +51.0 ps over about 171 um today). With every bus on the south edge the far pair of rows is at least 329 um away, 208 um of it over abutting rows where no repeater stands (about 37 ps of wire), and a clock hub on the first channel puts the far partitions' clock pins 290 um away (about 4 ps more derate). That leaves about zero slack.
     - serious
     - Followed in part. The far rows' estimator paths are named, each far bus takes a ``BUFx12f`` repeater in the row 0-1 channel and one in the 5.94 um channel between the facing SRAM edges of rows 1 and 2, and the clock hub stands in the spine at the die's mid-height, within 194 um of every partition clock pin. We departed from the fix's chain-to-row assignment (far rows for chains 0, 4, 3 and 7, whose buses stand over their pins): it put the partners of every first pair of the adder tree 230 um apart, and the pair sums missed by up to 135 ps at placement. The far rows hold chains 4 to 7, so the pairs face each other across one channel. The buses of chains 4 and 7 stand over their pins, and those of chains 5 and 6 jog some 55 um.
     - Placed timing of every ``cir4`` to ``cir7`` path (r38), their signed-off timing (r39), the clock tree's figures in r39
   * - T3
     - The released grades fix the spine at 38.448 um. Kept, the derivative is 255.7 um wide and 113,800 um2, over its width bound and its area goal. Sized at 35% alone, the spine (19.44 um after rounding) clears the 136 result and AHB pins under it by only 0.03 um.
     - moderate
     - The spine is the largest of the density width, the floor and the pin row, and the derivative does not keep the fixed spine. The floor then rose to 48 um for routing. Spines up to 32.6 um overflowed the global route, at 40 um the logic packed too densely for detailed routing (16,608 violations), and at 44 um the ECO stage left 23 pins over the slew limit that no repair could route (r38). The die is 265.302 x 443.34 um, 117,619 um2, which misses the area goal of 110,000 um2 by 6.9% and the width bound of 250 um by 15.3 um. Both misses stay open.
     - ``make check-outline`` (width, pin row), sign-off's goal on ``die_area_um2`` (r39)

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - ID
     - Point
     - Answer
     - Covered by
   * - D1
     - The derivative is written into the specification before it is closed.
     - The specification's Derivative section derives the outline (spine from its three terms and the floor's reason, each channel with its reason, the die), gives the chain-to-row assignment and its reason, the pin plan, the grid and bumps for the four SRAM bands, the clock trunk and hub, and how a later metal revision changes ``CONFIG.REVISION``. The interface gives the derivative's pin map. The flow's TALL DERIVATIVE settings came first (commit daa7070), and the section was written from them ahead of closure, then brought to the closed layout's 48 um spine and die.
     - The specification's Derivative section, the interface's pins of the tall derivative
   * - D2
     - The floorplan and placement are judged before routing.
     - Placed timing with the partitions' clock pins at the tree's arrival, the placed congestion, a picture of the placed layout, and every far-row estimator path named with its slack.
     - r38, ``make check-outline``
   * - D3
     - The clock tree of the new outline.
     - The trunks and hub are built by script along the channel between rows 1 and 2 to the spine's middle, the insertion delays are measured and published, and a build with the spine one site wider (``SPINE_EXTRA_SITES=1``) is timed by sign-off's timing group to show how far the tree moves.
     - r39 with the perturbed build, the integration note's Derivative section
   * - D4
     - Power of the tall die.
     - The released grid, the bump rows over all four SRAM bands and the rows between them, and the static drop of the tall die at SS, summed over both levels against 3% per rail, with a picture of the drop map.
     - Sign-off's grid and ir checks at the derivative, ``make check-drop-sum``, r39
   * - D5
     - Sign-off of both levels.
     - ``make signoff-tall`` from a clean checkout builds the partition and the derivative to GDS and runs the sign-off command on both and the project's checks on the derivative. The partition must come out byte for byte the released one, and ``make released-layouts`` shows that the derivative's flow changes leave every released layout as it was. The derivative's runs are then made with ``--record`` and ``--release``, and ``signoff lock`` compares its limits with the lock. While the area goal is missed (T3) the derivative's run cannot give SIGNOFF PASS, and ``make check-outline`` fails on the width.
     - ``make signoff-tall``, ``make released-layouts``, ``signoff lock``, r39, r41
   * - D6
     - DRC over every window of the derivative.
     - Sign-off's draws, and the stand-in on the windows that no draw reaches, about 850 windows and some 7 core-hours by the plan's count, run apart from the clean-checkout sign-off runs.
     - ``make drc-windows`` on the derivative, r40
   * - D7
     - Hand-off of the derivative.
     - ``make handoff TOP_LEVEL=toa_combiner_tall`` writes its package, ``make handoff-flat`` holds the partition's views to flat timing in it, and the integration note's Derivative section gives the chip its outline, pins, clocks and drop. The package's rules take the derivative at 1.1 GHz and write it to ``build/handoff_tall`` with the base package's files and no change or mask list, since the derivative is a new layout.
     - ``make handoff``, ``make handoff-flat``, the integration note's Derivative section, r41
   * - D8
     - The integration note's figures are those of the current release.
     - Done. The note's figures of releases 1.0 to 1.2 were brought to release 1.4 from the release runs, and the note now cites the partition's r33 and the ECO'd top's r36 (commit d652b9c).
     - The integration note, r33, r36

Release 1.6
-----------

Release 1.6 is a full mask set of both grades and of the tall derivative,
rebuilt at the head with a corrected flow. Every stage that times or repairs
now reads its wires, then the constraints, then the wires again, so the flow
times as sign-off does, and the partitions are laid out anew with it. Metal
revision 1 is folded into the base layers, and the earlier releases are
rebuilt from their own commits. The plan was read against the requirements,
the released project, its records and the sign-off command's help before the
work began, and findings F1 to F6 were fixed in it as below, F6 only in
part, since its DRC run was not made. The points that the release raises follow as P1
to P7. Run r42 records the flow's correction, r43 the port paths, r44 the
derivative's spine, r45 the perturbation gate, r46 the DRC windows and r47
the release. Where a figure is still to come from one of these runs, the table
names the run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan rebuilt the base tops at the head and made metal revision 1 again on them. ``make signoff`` runs the base check, which compares each base top's final DEF with release 1.3's checksum (2eec84ba... for the 1.1 GHz top), so it fails in both grades. With the check dropped, the ECO'd tops' frozen start is the new base, so the zero-cell goals and the frozen layers pass against a base that was never released, and the change and mask lists describe a metal change that no released mask set takes.
     - serious
     - Release 1.6 is a full mask set. ``toa_combiner`` and ``toa_combiner_1200`` take revision 1's function in their base layers from the patched sources that the derivative is built from (``designs/toa_combiner_eco1.json``), and their sign-off configurations read revision 1's bench and model. ``make signoff`` builds no ECO and runs no base check. ``toa_combiner_eco1`` and ``toa_combiner_1200_eco1`` are release 1.4's. Their configurations stay at its commit 768acc3, from which ``make released-layouts`` rebuilds them, and ``make handoff`` refuses them at the head. The RTL, the bench and ``eco/`` are unchanged.
     - ``make released-layouts`` (release 1.4 from 768acc3), sign-off's bench, coverage and mutants checks on the head's tops of both grades, the integration note's Release 1.6 section, r47
   * - F2
     - The derivative at 44 um is about 261.3 um wide and 115,850 um2, at 40 um 257.3 um and 114,070 um2. The width bound needs a spine of at most 32.7 um, where r38 measured 11,716 or more gcell edges of overflow. The plan's SIGNOFF PASS for the derivative, its rows leaving the pending list and ``--release`` passing could not be met at any spine that it tried.
     - serious
     - The derivative's outline rows stay open at every spine tried. Its spine is now 44 um, where r38 had 48 um, and its die is 261.306 x 443.340 um (115,847 um2). At 40 um the detailed route left 15,347 violations (r44). The die is still over the area goal of 110,000 um2 and the width bound of 250 um, and both rows stay on the pending list. The derivative's sign-off run ends SIGNOFF OPEN on the goal alone, ``make check-outline`` fails on the width alone, and ``--release`` fails on the goal alone, which the release record states. Its perturbed build is judged on timing only.
     - r44, r47, ``make check-outline``, ``make top-congestion-map``
   * - F3
     - A lock-up latch at each scan input fails sign-off's structure check (no latch unless listed) and its equivalence at every partition's scan input. A delay on every scan input that is large enough for hold at FF is 1.5 to 2 times larger at SS. When the partition padded these inputs itself, the far columns' scan inputs missed functional setup at 1.2 GHz by 15 to 26 ps (r25, r27).
     - serious
     - No latch. The top's hold and ECO stages add delay cells (``BUFx2_ASAP7_75t_R``, one a round on the input's own net) only to partition scan inputs whose hold slack is under a margin of 15 ps (``scan_input_hold_margin``), in ``flow/toa_combiner/scan_inputs.tcl``. The specification's Port paths subsection gives each port group's path, budget and margin at SS and FF (r43).
     - Sign-off's timing, structure and equivalence checks, flat timing (``make check-flat-timing``), the perturbation gate, r42, r45, r47
   * - F4
     - Reading the constraints again after the parasitics applies ``set_load`` again, and sign-off's help says that a later load is timed wrongly until the parasitics are read again. The ECO and finish stages would then mis-time every output port, and the flow-against-sign-off table would show differences with the wrong cause.
     - moderate
     - Every stage that times or repairs, at both levels and in the partition's views, reads its wires (placement estimate, global route or extracted SPEF), then the constraints, then the wires again (``time_on_wires`` in ``flow/common/wires.tcl``). The port budgets' reference register is therefore picked on the stage's own tree and wires, and every port load is timed.
     - The flow-against-sign-off table per level (``scripts/flow_vs_signoff.py``), r42
   * - F5
     - In scan shift the flow's timer passes no rising edge through a clock gate whose SE is held at 1, so the registers behind the gates are untimed, and the flow's shift reference register comes from ungated registers alone. The shift rows of the flow-against-sign-off table could not agree however the constraints are read.
     - moderate
     - The case does not arise in the flow, whose timer passes the clock through a gate with SE held at 1. A probe on the 1.1 GHz partition timed ``u_ingest.beat_data[0]/SI``, behind ``u_ingest_gate``, in ``shift`` with ``scan_en`` held. The flow therefore keeps ``scan_en`` held in ``shift``, as sign-off does, and the shift rows state that cause.
     - The flow-against-sign-off table, shift rows, and the probe, r42
   * - F6
     - The partitions' clock tree stage reads the constraints before the parasitics too, so the corrected flow changes the partitions. The derivative's window DRC first requires the partition to carry release 1.3's checksums and stops, and the plan scoped the stand-in to the changed tops, which leaves the new partitions' never-drawn windows unchecked.
     - moderate
     - The partitions' clock tree stage reads the wires, the constraints and the wires again, and both grades' partitions are laid out anew. The window DRC is to cover the new partitions and tops of both grades and the derivative, with the derivative's partition gate on the new partition's checksums in place of release 1.3's, and the ``drc-windows`` row of the pending list is restated. Open: sign-off's default draw ran at every level, but the stand-in was not run on release 1.6's never-drawn windows and the derivative's gate still checks release 1.3's checksums (r46).
     - r46, the ``drc-windows`` pending row

.. list-table::
   :header-rows: 1
   :widths: 6 28 40 26

   * - ID
     - Point
     - Answer
     - Covered by
   * - P1
     - Each release is rebuilt from its own commit.
     - ``make released-layouts`` rebuilds release 1.3 (949a0c2), 1.4 (768acc3) and 1.5 (f4d01c9), each in a git worktree of its own under ``build/released`` with an empty build folder, at eight threads and one build at a time. It compares every final DEF and GDS with ``scripts/released_layouts.md5`` and fails on a file that is missing, unlisted or changed. All 14 files passed, in 1,768 s in the working checkout and in 2,194 s in the clean clone of r47. ``make released-layouts-case`` refuses a DEF with one filler mirrored, a missing GDS and an unlisted GDS.
     - ``make released-layouts`` and its case, r47
   * - P2
     - The flow times as sign-off does.
     - Every stage reads wires, constraints and wires as in F4, so the port budgets' reference register and every ``set_load`` are timed as sign-off times them. In ``shift`` the flow holds ``scan_en``, as sign-off does (F5). The finish stages write each path group's worst setup and hold per mode and corner, and ``scripts/flow_vs_signoff.py`` sets them beside sign-off's. The table per level, before and after the correction, and the repair cells that the correction changed are in r42.
     - ``scripts/flow_vs_signoff.py``, r42
   * - P3
     - Port paths by design, not by where placement leaves a register.
     - Right after global placement, before the scan chains are stitched and the next stage's repair, the flow puts each result port's register and buffers a few rows above its pin (``result_register_rows`` in ``flow/toa_combiner/global_place.tcl``). ``make check-port-registers`` bounds the result groups at 100 um and the AHB groups at 700 um, both derived in the specification's Port registers subsection, and it is now among ``make checks``. The distances are in r43.
     - ``make check-port-registers`` and its case, r43
   * - P4
     - A closure that holds under a small change of placement.
     - ``make perturb`` builds the grade's partition with its core one site wider (11,216.4 um2) and the top with its spine one site wider (108,483.6 um2), both within their die goals, and ``make perturb-tall`` does the same for the derivative's spine. Each layout and its perturbed build are timed by sign-off's timing group (``--only timing``), each run with its own ``--out``. The derivative's first 44 um layout missed in its perturbed build by 12.4 ps on the far rows' estimator inputs, so at 1.1 GHz the partition's estimator inputs now get 560 ps, and every perturbed build then passed with no path group moving by more than its margin (r44, r45). The top's spare flops take a clock tap of their own, fed from the core clock's delay run and balanced as a clock gate is (``flow/toa_combiner/cts.tcl``). Fed from the end of the delay run, they had arrived 24 to 38 ps after the registers' mean on release 1.3's tops and 100 ps after it on the derivative. The scan inputs take delay cells by margin (F3).
     - ``make perturb``, ``make perturb-tall``, r42 (spare arrival), r45
   * - P5
     - Every level is signed off at the head.
     - ``make signoff`` builds the grade's partition and top to GDS from the checkout, with revision 1's function in the top, and runs sign-off on both and the project's checks on the top. It no longer builds or signs off an ECO'd level (F1). ``make signoff-tall`` does the same for the derivative, whose open area goal holds it at SIGNOFF OPEN while ``make check-outline`` fails on the width (F2). The verdicts are in r47.
     - ``make signoff`` in both grades, ``make signoff-tall``, r47
   * - P6
     - The derivative's spine.
     - The spine is 44 um, where r38 closed at 48 um, and the die is 261.306 x 443.340 um (115,847 um2), still 5.3% over the area goal and 11.3 um over the width bound (r44). At 40 um the detailed route left 15,347 violations. ``make top-congestion-map`` draws the global route's demand over capacity at every gcell, with the partitions outlined, where the router's report lists only the overflowing ones.
     - r44, ``make check-outline``, ``make top-congestion-map``
   * - P7
     - Sign-off from clean checkouts.
     - The release runs are made from clean clones of the release commit, one top-level sign-off run at a time, with the recorded rows committed before a release run, since the record check reads them. The window DRC did not run beside them; it did not run on release 1.6 at all (r46). The release's verdicts, figures and times are in r47.
     - r47
