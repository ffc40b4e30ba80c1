Runs
====

Each row is a run that decided something. Slacks are at SS with 5% OCV and 3%
setup uncertainty in ``func`` (hold at FF), in ps. Cells are standard cells
without taps and fill. The records below the table give the cause and the
fix. The pictures are written by ``make picture`` and reduced for this folder
by ``make runs-pictures``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Commit
   * - r01
     - toa_chain
     - synthesis, N = 4 and 5
     - -69 (estimate, N = 4)
     -
     -
     -
     -
     - 5,499 (N = 5, with macros)
     - 15,987 (N = 4), 18,736 (N = 5)
     - 3407448
   * - r02
     - toa_chain
     - detailed placement
     - +31.7
     - 0
     -
     -
     -
     - 11,152 die
     - 19,524
     - 7e5e8bc
   * - r03
     - toa_chain
     - GDS, whole sign-off
     - +23.4
     - 0
     - +15.4
     - 0
     - 0
     - 11,211 die
     - 20,551
     - d645392
   * - r04
     - toa_combiner
     - detailed placement of the top's own logic
     - -8.7
     - -8.7
     -
     -
     -
     - 108,350 die
     - 35,531 placed at the top
     - d645392
   * - r05
     - toa_combiner
     - GDS, whole sign-off
     - +12.8
     - 0
     - +13.6
     - 1 edge at global route, 0 after
     - 0
     - 108,350 die
     - 28,769 at the top, 193,177 all levels
     - 85c4e3d
   * - r06
     - both
     - GDS, whole sign-off of both levels, flat timing
     - partition +32.5, top +52.5, flat +2.2
     - 0
     - partition +14.0, top +13.9, flat +14.4
     - 0
     - 0
     - 11,211 and 108,326 die
     - 20,494 a partition, 28,052 at the top, 192,004 all levels
     - 8fa3fd8
   * - r07
     - toa_chain
     - partition bench and mutants
     -
     -
     -
     -
     -
     -
     - 30 of 30 mutants caught, 20 of 20 in control logic
     - 0b9e8f4
   * - r08
     - both
     - GDS, whole sign-off of both levels, flat timing, boundary report
     - partition +32.5, top +70.3, flat +24.8 (+90.2 through partition pins)
     - 0
     - partition +14.0, top +14.7, flat +14.9
     - 0
     - 0
     - 11,211 and 108,471 die
     - 20,494 a partition, 28,976 at the top, 192,928 all levels
     - 3d2ff04
   * - r09
     - toa_combiner
     - reset bypass in kept cells, synthesis and project checks
     -
     -
     -
     -
     -
     - 49,726 synthesized
     - 20,310 synthesized
     - 6f036f4
   * - r10
     - both
     - route gates, partition power in the drop report
     -
     -
     -
     - 0
     - 0
     -
     -
     - ded2c1c
   * - r11
     - toa_combiner
     - bench test and proof for mutants 94 and 97
     -
     -
     -
     -
     -
     -
     - 28 of 30 mutants caught, 19 of 20 in control logic
     - a7ed424
   * - r12
     - both
     - hand-off package and view checks
     - views within 1.6 ps of the top's own port timing
     -
     -
     -
     -
     -
     -
     - d509fda
   * - r13
     - both
     - release 1.0: clean clone, make signoff, --release, make handoff
     - partition +32.5, top +70.3, flat +24.8
     - 0
     - partition +14.0, top +14.7, flat +14.9
     - 0
     - 0
     - 11,211 and 108,471 die
     - 20,494 a partition, 28,976 at the top, 192,928 all levels
     - f4af08d
   * - r14
     - both
     - sign-off DRC over further draws of windows
     -
     -
     -
     -
     - 0 judged markers
     -
     -
     - 3738ce1
   * - r15
     - both
     - power and drop at SS
     -
     -
     -
     -
     -
     -
     - drop 1.804% of 0.63 V summed (VSS)
     - 392099f
   * - r16
     - toa_chain
     - own bench as the design bench, four mutant draws
     -
     -
     -
     -
     -
     -
     - 30 of 30 and 20 of 20 in every draw
     - 07d6a4d
   * - r17
     - toa_combiner
     - bench tests and proofs over four mutant draws
     -
     -
     -
     -
     -
     -
     - 28 to 30 of 30, 15 to 20 of 20
     - 3d9f5fa
   * - r18
     - both
     - partition views against flat timing, traced to the extraction
     - views within -2.6 to +1.6 ps of flat timing
     -
     -
     -
     -
     -
     -
     - 2e20109
   * - r19
     - both
     - views for both modes, the port budgets' reference
     - flat +32.0 on sign-off's extraction
     -
     -
     -
     -
     -
     -
     - 95c66db
   * - r20
     - both
     - release 1.1: clean clone, make signoff, --record, --release, make handoff
     - partition +32.5, top +70.3, flat +32.0
     - 0
     - partition +14.0, top +14.7, flat +14.0
     - 0
     - 0
     - 11,211 and 108,471 die
     - 192,928 all levels
     - 14537b4
   * - r21
     - both
     - release 1.1 layouts timed at 0.833 ns
     - partition -41.2, top -3.4, flat -41.7
     - -4,562 (partition)
     - partition +14.0, top +14.7
     -
     -
     -
     -
     - 7319b41
   * - r22
     - both
     - DRC stand-in traced and run on windows no draw reached
     -
     -
     -
     -
     - see r22
     -
     -
     - f053408
   * - r23
     - toa_combiner
     - sequence-number proof at the result port
     -
     -
     -
     -
     -
     -
     -
     - 69ade61
   * - r24
     - both
     - one flat figure on sign-off's extraction, the top's views in shift
     - flat +32.0 (1.1 GHz)
     -
     - flat +14.0
     -
     -
     -
     -
     - d71a8bf
   * - r25
     - both
     - 1.2 GHz grade's flow at its own clock
     - partition +20.2, top -15.1
     -
     - partition +14.8, top +14.1
     - 0
     - 0
     - 11,211 and 108,447 die
     - 20,993 partition
     - 7319b41
   * - r26
     - toa_combiner
     - two balance buffers at each partition clock pin (1.2 GHz)
     - top +4.9
     - 0
     - top +14.1
     - 0
     - 0
     -
     - 29,971 top
     - 826a16f
   * - r27
     - both
     - released top outline, scan inputs at 60 ps minimum (1.2 GHz)
     - partition +21.1, top +19.9, flat +19.3
     - 0
     - partition +15.1, top +14.8, flat +14.8
     - 0
     - 0
     - 11,211 and 108,471 die
     - 197,413 all levels
     - b428560
   * - r28
     - both
     - power and drop of both grades at SS
     -
     -
     -
     -
     -
     -
     -
     - 7a70b51
   * - r29
     - both
     - release 1.2: clean clones of both grades, --release and --record, hand-off
     - as r20 and r27
     - 0
     - as r20 and r27
     - 0
     - 0
     - 11,211 and 108,471 die
     - 192,928 and 197,413
     - b428560, ca4c4c6
   * - r30
     - toa_combiner_1200
     - clock tree traced and rebuilt from the floorplan; timing sign-off on three spine widths
     - +31.8 (released spine)
     - 0
     - +13.9
     - 0
     -
     - 108,471 die
     -
     - c50ccf4
   * - r31
     - both
     - spare cells: placement stage, check, and the tree and chain changes that they needed
     - as r33
     - 0
     - as r33
     - 0
     - 0
     - 11,211 and 108,471 die
     - 198,552 and 199,855 with 3,978 spares
     - 5272c52 to 7895780
   * - r32
     - both
     - DRC windows of the release 1.3 layouts, sign-off's draws and the stand-in with SRAM pins
     -
     -
     -
     -
     - 0 judged
     -
     -
     - 949a0c2
   * - r33
     - both
     - release 1.3: whole runs with --record, clean clones with --release, hand-off, perturbed spine
     - 1.1 GHz +24.8 / +63.7, 1.2 GHz +16.1 / +37.6 (partition / top)
     - 0
     - +16.5 / +11.9, +13.8 / +13.3
     - 0
     - 0
     - 11,211 and 108,471 die
     - 198,552 and 199,855
     - 949a0c2
   * - r34
     - both
     - metal revision 1: patches, resynthesis, ECO on the routed tops, frozen check, whole runs of the ECO'd tops with --record
     - 1.1 GHz +63.7, 1.2 GHz +37.6 (ECO'd top)
     - 0
     - +12.1, +13.3
     - 0
     - 0
     - 108,471 die, 0 cells added, removed, moved or resized
     - 24 spare gates used
     - a81cf23 to 768acc3
   * - r35
     - both
     - DRC of the ECO'd tops: windows with a changed wire, never-drawn windows over partitions
     -
     -
     -
     -
     - 0 judged
     -
     -
     - 768acc3
   * - r36
     - both
     - release 1.4: clean clones, make signoff of three levels, --release of the partition and the ECO'd top, hand-off of revision 1
     - see r36
     - 0
     - see r36
     - 0
     - 0
     - 11,211 and 108,471 die
     - 198,552 and 199,855
     - 768acc3
   * - r37
     - 1.2 GHz top
     - the top view's hold of ahb_hready in shift traced to the view writer's case analysis on scan_en
     -
     -
     -
     -
     -
     -
     -
     - 1771bff
   * - r38
     - tall derivative
     - floorplan and placement: spine trials from 20 to 48 um, chain-to-row assignment, placement timed with the partitions' clock pins at the tree's arrival, estimator paths placed and after the tree
     - +23.2 (placed)
     - 0
     -
     - 0 (placed, 48 um)
     -
     - 117,619 die
     - 30,806 (top)
     - daa7070 to 114a6d2
   * - r39
     - tall derivative
     - closure and sign-off: clock tree, hold, route, ECO; sign-off of the derivative with --record; perturbed build one spine site wider
     - +49.5, perturbed +20.3
     - 0
     - +14.8, perturbed +14.5
     - 0
     - 0 judged (default draw)
     - 117,619 die (goal open)
     - 30,806 (top), 200,230 (all)
     - 114a6d2 to f4d01c9
   * - r40
     - tall derivative
     - DRC: sign-off's default draw and the stand-in on the never-drawn windows
     -
     -
     -
     -
     - see r40
     -
     -
     - see r40
   * - r41
     - partition and tall derivative
     - release 1.5: clean clone, make signoff-tall, --release, released layouts' checksums, hand-off
     - see r41
     - 0
     - see r41
     - 0
     - 0 judged
     - 11,211 and 117,619 die
     - 200,230
     - f4d01c9
   * - r42
     - both grades, both levels, tall derivative
     - the flow times as sign-off does: wires, constraints, wires at every stage; spare tap; flow against sign-off per level; repair cells
     - see r42
     - 0
     - see r42
     - 0
     -
     -
     - see r42
     - 7a3a9ec to 22458f0
   * - r43
     - tops of both grades, tall derivative
     - port paths: result registers above their pins, port register bound, scan input padding by margin, port group margins
     - see r43
     - 0
     - see r43
     - 0
     -
     -
     -
     - 7a3a9ec to ba81ca5
   * - r44
     - tall derivative
     - the spine once more: 44 um closes, 40 um left 15,347 router violations; congestion map; partition's estimator budget 560 ps
     - +48.4
     - 0
     - +10.3
     - 0 (44 um), 2 (40 um)
     - 0 judged (default draw)
     - 115,847 die (goal open)
     - 31,490 (top), 198,018 (all)
     - 7a3a9ec to d083334
   * - r45
     - every level
     - perturbation gate: each level one placement site wider, timed by sign-off's timing group
     - see r45
     - 0
     - see r45
     - 0
     -
     - 11,216.4 and 108,483.6 die
     -
     - ba81ca5 to 22458f0
   * - r46
     - every level
     - DRC windows of release 1.6: sign-off's default draws only; stand-in not run
     -
     -
     -
     -
     - see r46
     -
     -
     - 96d5976
   * - r47
     - every level
     - release 1.6: record runs, clean clone with --record and --release, released layouts, 1.1 GHz top's density and ECO slew margin, memory kills
     - see r47
     - 0
     - see r47
     - 0
     - 0 judged (default draws)
     - 11,211, 108,471 and 115,847 die
     - 194,836 and 199,769 (all)
     - 96d5976 to 8800c39
   * - r48
     - every level
     - release 1.7: the release ERROR and the request's number repaired, the SRAM's checks derated, every level laid out again; the 1.1 GHz top's density and ECO
     - see r48
     - 0
     - see r48
     - 0
     - 0 judged (default draws)
     - 11,211, 108,471 and 115,847 die
     - see r48
     - aaeba41 to c8076ac
   * - r49
     - every level
     - release 1.7's layouts: hand-off packages, port paths, flow against sign-off, spare arrivals, the DRC stand-in, a clean-clone release run
     - see r49
     - 0
     - see r49
     - 0
     - see r49
     - 11,211, 108,471 and 115,847 die
     - see r48
     - 9b29ac5, df93a6f

RTL freeze is declared at commit cbac839, the last RTL change before runs r03
to r05. Later RTL changes need a reason from a report, a review or a failing
test. Since then: the reset synchronizer's bypass (r09), for the crossings
report's line that the core reset's crossing was not verified, and the AHB
slave's release ERROR and the snapshot's request number (r48), for two
failing cases of the interface and the specification.

Records
-------

.. toctree::

   r01_sizing
   r03_chain_signoff
   r04_top_placement
   r05_top_signoff
   r06_scan_output_budget
   r07_partition_port_checks
   r08_boundary_timing
   r09_reset_bypass
   r10_route_gates_and_partition_power
   r11_mutant_invariants
   r12_handoff_views
   r13_release_1_0
   r14_drc_draws
   r15_power_at_ss
   r16_partition_bench
   r17_top_mutants
   r18_view_accuracy
   r19_views_both_modes
   r20_release_1_1
   r21_gap_1200
   r22_drc_windows
   r23_sequence_proof
   r24_flat_figure_and_shift_views
   r25_flow_at_1200
   r26_balance_buffers_1200
   r27_outline_and_scan_inputs_1200
   r28_power_both_grades
   r29_release_1_2
   r30_top_clock_tree
   r31_spare_cells
   r32_drc_windows_1_3
   r33_release_1_3
   r34_metal_revision_1
   r35_drc_revision_1
   r36_release_1_4
   r37_top_view_shift_hold
   r38_tall_floorplan
   r39_tall_signoff
   r40_tall_drc
   r41_release_1_5
   r42_flow_timing
   r43_port_paths
   r44_tall_spine
   r45_perturbation_gate
   r46_drc_windows_1_6
   r47_release_1_6
   r48_release_1_7
   r49_release_1_7_checks
