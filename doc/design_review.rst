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
