# Klaipeda-TOA

Klaipeda-TOA is the eight-chain first-path time-of-arrival combiner of an
802.11az access point, built on the ASAP7 kit and closed at 1.1 GHz. Each of
eight chain partitions (`toa_chain`, hardened once and placed eight times)
buffers both 80 MHz segments of its channel estimate in eight 256x32 SRAMs,
calibrates and interpolates the taps and sums their power. The top
(`toa_combiner`) adds the chains, sets a noise threshold, finds the first path
ahead of the strongest peak and reports it to 1/256 of a tap, with an
AHB-Lite register file on a second clock. The buffers use the memory
release's 256x32 macro in place of the withdrawn 256x64, 64 macros in all.

![Routed top with its eight partitions](runs/toa_combiner_routed.png)

## Release 1.1

Release 1.1 keeps the layouts of release 1.0 (run r08, commit 3d2ff04) and
closes the points that a reading of its hand-off found. The partition's
timing views now hold both modes and are written from sign-off's extraction,
every reading counts the port budgets from sign-off's reference register,
power and drop are signed off at SS, the partition is judged by its own
bench, the benches meet more draws of mutants, and sign-off's DRC has run
over many draws of windows. The release build ran from an empty build folder
on a clean clone of commit 14537b4: `make signoff`, `signoff run
--record` and `signoff run --release` on each level, then `make handoff`
(run r20). The layouts came out byte for byte those of release 1.0. CI
passed on commit 14537b4, and later commits change only documents, records,
the DRC draws' scripts and their make include, and the pending list. Run records are in [runs/](runs/README.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | partition +32.5 ps, top +70.3 ps; flat +32.0 ps on sign-off's extraction, +24.8 ps on the flow's | r20, 14537b4; `make handoff`, `make check-flat-timing` |
| Hold at FF and SS | met in both modes | partition +14.0 ps, top +14.7 ps; flat +14.0 ps on sign-off's extraction, +14.9 ps on the flow's | r20, 14537b4 |
| Fabric clock | 400 MHz | met in the top's run | r20, 14537b4 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 (`FIGURE measurement_cycles`) at both levels | r20, 14537b4 |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | r20, 14537b4, `make check-latency` |
| SLVT share over all levels | at most 28% | 10.90% | r20, 14537b4, `make check-vt-mix` |
| Placed cells, all levels | about 217,000 (planned size corrected in the specification) | 192,928 (N = 5, the largest allowed) | r01, r20 |
| Die area | partition at most 11,250 um2, top at most 108,500 um2 | 11,211 and 108,471 um2 | r20, 14537b4 |
| Partition utilization at floorplan | 52% | 51.9% | r20, `make check-utilization` |
| Plain channels | at most 12 um | 11.88 um | r20, `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | met | r20, `make check-layers` |
| Static drop per rail at SS, of 0.63 V | 3% (0.8% partition, 2.2% top) | VSS 0.246% + 1.558% = 1.804%, VDD 1.758% | r15, r20, `make check-drop-sum` |
| Power at SS on the workload | none stated | partition 42.43 mW, top 347.82 mW (SRAMs at 4.59 mW each, against 1.5 mW assumed) | r15, r20 |
| Scan chains | every flop, at most 2,000 a chain | 36 chains shift through, 645 to 1,508 flops | r20, `make check-scan-shift` |
| Coverage | 90% of lines and branches | partition 100% and 94.4% on its own bench, top 100% and 99.1% | r16, r17, r20 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 and 20 by its own bench in four draws; top 28 and 19 (release draw), 28 to 30 and 15 to 20 in three more | r16, r17, r20 |
| Partition views against flat timing | within 5 ps at every pin | -2.6 to +1.6 ps in both modes at SS, TT and FF | r18, r19, r20, `make handoff-flat` |
| Top views against the top's timing | within 5 ps at every port | within 1.6 ps at SS, TT and FF | r19, r20, `make handoff` |
| DRC | no marker | no judged marker in 17 partition and 10 top draws over 92 of 121 partition windows and 796 of 1,127 top windows; the partition's other 29 pass `make drc-windows` | r14, `make drc-review`, `make drc-windows` |
| Sign-off, partition | SIGNOFF PASS at the release bars | SIGNOFF PASS | r20, 14537b4 |
| Sign-off, top | SIGNOFF PASS at the release bars | SIGNOFF PASS, levels included | r20, 14537b4 |

## What is closed and what is open

Both levels give SIGNOFF PASS in whole runs with `--record` and at the release
bars, and every project check of `make checks` passes, flat timing across the
hierarchy and `make handoff-flat` included. Two items stand in
`signoff/pending`: the DRC windows that sign-off's draws did not reach, and
the top's mutant 105 of the draw with seed 23 (below).

- The partition's views for sign-off and the hand-off are written in `func`
  and in `shift` and merged into one view a corner in which `test_mode`
  selects the arcs (r19). They are written from sign-off's extraction, which
  traced the 10.6 ps gap to flat timing to the flow's extraction (about 13%
  more capacitance) and not to the views' tables (r18). The top's layout
  flow keeps functional views from the flow's extraction, so the top's layout
  is unchanged.
- The hand-off's readings count the port budgets from the register that
  sign-off's run of the level took (r19).
- Power and drop are signed off at SS, the targets' corner, and every figure
  states its corner and supply. Each SRAM counts 3.09 mW from its typical
  view and the workload plus the 1.5 mW that the limits add, three times the
  specification's assumption of 1.5 mW a macro, so the drop figures carry
  that much more current (r15).
- The partition's own bench is its design bench, with a workload of six full
  measurements at the requirements' rate, 0.4% above the top's workload in
  power (r16).

Other points that remain:

- Top mutant 105 of draw 23 survives, and stands in `signoff/pending`: bit 15 of the sequence number first
  rises after 32,768 measurements (about 78 million cycles), which no bench
  run reaches, and it is not equal at the ports (r17). Ten gate-enable
  survivors of the top are shown equal at the ports by `make prove`, whose
  proofs use our own models of the clock-gate cell and the SRAM; the top's
  side of that argument rests on reading the RTL. The mutants check still
  counts them as survivors. The partition's draws set aside five mutants
  that hold its ingest clock gate open, by sign-off's own rule, with no
  proof of ours (r16).
- Sign-off's DRC has not checked every window of either die, and this stands
  in `signoff/pending` with a reason that starts with `tool:`. Its draws
  favour windows with cells, and after the eighth partition draw each new one
  added 0 to 3 windows, so 29 of the partition's 121 windows were never drawn
  in 17 draws. `make drc-windows`, our own stand-in, runs the flow's deck on
  those 29 and passes, after it agrees with sign-off on six windows that the
  draws checked. Of the top's 331 windows never drawn in 10 draws, 292 hold
  only a partition's inside and 39 hold top-level wiring in the channels, the
  spine and along the west and south edges. They stay unchecked, since the
  stand-in disagrees with sign-off on top windows that sign-off passed (r14).
  No draw found a marker in a judged rule.
- The equivalence of RTL and netlist leaves 1,243 of 8,114 compare points of
  the partition, and 45 of 16,909 of the top, to 20,000 random cycles rather
  than proof, as the sign-off command notes.
- The placed design holds 192,928 cells against the first estimate of about
  217,000, with the interpolator at its largest allowed length. The
  specification states the placed figures as the planned size (r01, r08).
- The top's drop report before routing reads 1.52% of 0.63 V at `VDD` with
  vectorless activity, against sign-off's 1.51% at SS with the workload's.
- The top's die is 108,471 um2 against its goal of 108,500 um2.
- `make check-flat-timing` and `make boundary-report` still read the flow's
  extraction, so their flat setup slack (+24.8 ps) differs from the hand-off's
  (+32.0 ps on sign-off's extraction and reference).
- The top's merged views are checked against the top's own timing in `func`
  only.

RTL freeze is declared at commit cbac839. The one RTL change since is the
reset synchronizer's bypass (r09), called for by the crossings report.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys with SymbiYosys) and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench, coverage
  and mutants of both levels, each with its own bench, the
  partition's flow through placement with its floorplan and scan targets,
  equivalence of that netlist with the RTL, the route gates' and the
  load-state proof's bad inputs, and the early sign-off of both levels.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on
  each, the top's drop report and the project's own checks.
- `make handoff` writes the hand-off package to `build/handoff/` from the
  built layouts and sign-off runs, with a manifest of every file and the
  commit.
- `make drc-review` runs sign-off's DRC over the draws of windows that run
  r14 lists, two at a time, again wherever a layout changed in content, and
  tabulates the windows that they covered (`make drc-coverage`). `make
  drc-windows` runs the flow's deck on the partition's windows that no draw
  reached.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make signoff-views` writes the partition's views for sign-off, in both
  modes from sign-off's extraction, once the partition's sign-off run exists
  (`make signoff` does this in order).
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input. `make prove` runs the formal proofs
  (load state, datapath gate, read pattern) and `make prove-case` their bad
  inputs. `make handoff-flat` holds the partition's views to flat timing,
  and `make boundary-report` compares them pin by pin on the flow's
  extraction.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the hand-off and integration notes and the design review.
