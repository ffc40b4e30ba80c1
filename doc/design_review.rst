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

The 1.2 GHz grade keeps the architecture, the RTL, the bench and the
specification's targets, and runs ``clk_core`` at 0.833 ns with 25 ps of setup
uncertainty in ``func``. Since the architecture does not change, the points
that the grade raises are listed here with what answers each, rather than
failing cases against the plan. Runs r25 and r26 are the grade's closure and
release runs.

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
     - ``GRADE`` (1100 or 1200) selects the levels and build folders. The partition's and the top's functional constraints read the grade and set 0.909 ns and 27.3 ps or 0.833 ns and 25 ps. ``signoff/toa_chain_1200.toml`` and ``signoff/toa_combiner_1200.toml`` give the grade in each mode and run the power workload at 0.833 ns. The partition is synthesized at the 1.1 GHz period in both grades and keeps the released core (105.408 x 102.06 um), and the flow's own repair (Vt swap and sizing) closes the grade after placement. The top's partition clock pins may take two balance buffers.
     - ``make signoff GRADE=1200``, r25
   * - G3
     - The grade must sign off on everything the 1.1 GHz grade does.
     - Whole sign-off runs of both levels with ``--record`` and with ``--release``. The runs with ``--record`` gave SIGNOFF PASS at both levels: partition +20.2 ps setup and +14.8 ps hold, top +4.9 ps and +14.1 ps. Flat timing in both modes at SS, TT and FF on sign-off's extraction, and the partition's views against it. The drop sum over both levels, SLVT share, latency, channels, routing layers, scan shift through every chain, and the grade's hand-off package.
     - ``signoff run`` on ``toa_chain_1200`` and ``toa_combiner_1200``; ``make check-flat-timing``, ``handoff-flat``, ``check-drop-sum``, ``check-vt-mix``, ``check-latency``, ``check-channels``, ``check-layers``, ``check-scan-shift`` and ``handoff``, each with ``GRADE=1200``; r25, r26
   * - G4
     - A faster clock draws more power, and the drop shares assume 1.5 mW a macro.
     - Power and drop of both grades at SS on the workload at each grade's period, side by side below. Both grades hold the drop within 3% per rail.
     - r20, r25, ``make check-drop-sum GRADE=1200``
   * - G5
     - Sign-off's DRC draws never reach every window of either die.
     - The flow's deck runs on every window that no draw reached.
     - ``make drc-windows``, r22
   * - G6
     - The project quoted two flat figures, one on the flow's extraction and one on sign-off's.
     - ``make check-flat-timing`` reads sign-off's extraction and the top run's reference registers in the hand-off's flat session, so it gives the same figure as ``make handoff-flat``. The flow's reading is kept only as an estimate for layouts with no sign-off run.
     - r24
   * - G7
     - The top's merged views were held to the top's timing in ``func`` only.
     - ``make handoff`` reads each view into the harness in ``shift`` as well and holds it within 5 ps at SS, TT and FF. ``make handoff-views-case`` refuses a view whose mode select is inverted.
     - r24, ``make handoff``
   * - G8
     - Mutant 105 of the top's draw 23 (bit 15 of the sequence number) changes a record only after 32,768 measurements, which no bench run reaches.
     - The sequence number is proved at the top's result port by k-induction over every counter value, the wrap included. Two bad sequencers are refused. The RTL is the same in both grades.
     - ``make prove``, ``make prove-case``, r23
   * - G9
     - A chip that takes either grade needs one outline and one pin placement for the block.
     - The partition's outline, pins and LEF are the same in both builds. The top's floorplan sizes its spine from the top's own synthesized area, so the 1.2 GHz top came out 482.760 um wide against 482.868 um and 361 south pins stand 64 or 128 nm further west. This is open.
     - None yet. Found by comparing the two builds' DEF files.

.. list-table:: Power at SS on each grade's workload (estimates, SRAMs at their typical view plus 1.5 mW)
   :header-rows: 1

   * - Level
     - 1.1 GHz (r15, r20)
     - 1.2 GHz (r25)
   * - ``toa_chain``
     - 42.43 mW
     - 45.47 mW
   * - ``toa_combiner``, with eight partitions
     - 347.82 mW
     - 372.89 mW
   * - Static drop summed over both levels, ``VDD`` / ``VSS``
     - 1.758% / 1.804%
     - 1.892% / 1.924%
