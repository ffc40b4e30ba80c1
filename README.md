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

## Release 1.0

Release 1.0 is signed off at both levels. Its build ran from an empty build
folder on a clean clone of commit f4af08d: `make signoff`, then `signoff run
--release` on each level, then `make handoff` (run r13), 43 minutes in all.
Later commits change only documents, records and pictures. The figures below come from that
build, whose final layouts are byte for byte those of run r08 (commit
3d2ff04). CI passed on commit f4af08d. Run
records are in [runs/](runs/README.rst).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | partition +32.5 ps, top +70.3 ps; flat +24.8 ps, +90.2 ps through partition pins | r13, f4af08d; `make check-flat-timing` |
| Hold at FF and SS | met in both modes | partition +14.0 ps, top +14.7 ps, flat +14.9 ps | r13, f4af08d |
| Fabric clock | 400 MHz | met in the top's run | r13, f4af08d |
| Throughput | at most 2,400 core cycles a measurement | 2,374 (`FIGURE measurement_cycles`) | r13, f4af08d, bench workload run |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | r13, f4af08d, `make check-latency` |
| SLVT share over all levels | at most 28% | 10.90% | r13, f4af08d, `make check-vt-mix` |
| Placed cells, all levels | about 217,000 (planned size corrected in the specification) | 192,928 (N = 5, the largest allowed) | r01, r13, f4af08d |
| Die area | partition at most 11,250 um2, top at most 108,500 um2 | 11,211 and 108,471 um2 | r13, f4af08d |
| Partition utilization at floorplan | 52% | 51.9% | r13, f4af08d, `make check-utilization` |
| Plain channels | at most 12 um | 11.88 um | r13, f4af08d, `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | met | r13, f4af08d, `make check-layers` |
| Static drop per rail | 3% (0.8% partition, 2.2% top) | 0.22% + 1.29% = 1.52% (estimate, SRAM model) | r13, f4af08d, `make check-drop-sum` |
| Scan chains | every flop, at most 2,000 a chain | 36 chains shift through, 645 to 1,508 flops | r13, f4af08d, `make check-scan-shift` |
| Coverage | 90% of lines and branches | partition 100% and 94.4%, top 100% and 98.3% | r13, f4af08d |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 and 19 by its design bench alone (30 and 20 with its extra bench), top 28 and 19 | r11, r13, f4af08d |
| Sign-off, partition | SIGNOFF PASS at the release bars | SIGNOFF PASS | r13, f4af08d |
| Sign-off, top | SIGNOFF PASS at the release bars | SIGNOFF PASS, levels included | r13, f4af08d |
| Hand-off views | the top's views give its own port timing | within 1.6 ps at SS, TT and FF | r12, r13, f4af08d, `make handoff` |

## What is closed and what is open

Both levels give SIGNOFF PASS in whole runs and at the release bars, and every
project check of `make checks` passes, flat timing across the hierarchy
included. The top's run with the partitions' views and flat timing now count
port budgets from the same clock arrival, and each partition's scan chain ends
in a top flop near the west pins (r08). The core reset's test-mode bypass is
built of kept cells, and sign-off verifies the reset crossing (r09). The route
gates read the router's own figures (r10). Mutant 94 of the top's draw is
caught by a bench test, and mutant 97's invariant is proved (r11).

Open, and listed in `signoff/pending`:

- `make handoff-flat`, which holds the partitions' Liberty views to flat
  timing within 5 ps at every partition pin with sign-off's extraction, fails.
  At `func` SS the views read -10.6 to +9.0 ps from flat timing between
  registers. The largest gap is on `buf_start`, whose `BUFx2` output buffer
  gives an arc that is steep in load between the view's table points (11.5
  and 46 fF); `pwr_data` and `buf_full` read up to 8.6 ps apart and were not
  traced further. On port paths they read up to 27.9 ps lower on `cir_ready`, because
  flat timing takes a partition register as the port budgets' reference and
  gives the paths that leave that partition more reconvergence credit (r08,
  r12). Where the views read higher than flat timing, it is by at most 3.0 ps
  at setup between registers and 2.3 ps on port paths, and at hold by up to
  9.0 and 13.7 ps. In `shift` the views, which are of `func` alone, read the
  core reset into the partitions up to 278 ps optimistic.

Other points that remain:

- The placed design holds 192,928 cells against the first estimate of about
  217,000, with the interpolator at its largest allowed length. The
  specification now states the placed figures as the planned size (r01, r08).
- Three mutants of the top's draw survive, within the bars. Two (7 and 29)
  are terms of a partition's datapath clock gate, which change `pwr_data`
  only between passes, where no top port can show them. The partition's extra
  bench checks that hold at its own ports and catches a mutant of the same
  gate in the partition's draw (r07), but a release does not count an extra
  bench, and the partition's design bench alone catches 28 of 30 and 19 of
  20. Mutant 97 changes no output: a one-off comparison of the sequencer and
  loader with and without it proved every output equal, and `make prove`
  holds the invariant that it would break (r11).
- The equivalence of RTL and netlist leaves 1,243 of 8,114 compare points of
  the partition, and 45 of 16,909 of the top, to 20,000 random cycles rather
  than proof, as the sign-off command notes.
- The top's drop report before routing reads 1.52% at `VDD` with vectorless
  activity, against sign-off's 1.25% with the workload's (r10).
- The top's die is 108,471 um2 against its goal of 108,500 um2.

RTL freeze is declared at commit cbac839. The one RTL change since is the
reset synchronizer's bypass (r09), called for by the crossings report.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys with SymbiYosys) and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench, coverage
  and mutants of both levels, with the partition's own bench, the
  partition's flow through placement with its floorplan and scan targets,
  equivalence of that netlist with the RTL, the route gates' and the
  load-state proof's bad inputs, and the early sign-off of both levels.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on
  each, the top's drop report and the project's own checks.
- `make handoff` writes the hand-off package to `build/handoff/` from the
  built layouts and sign-off runs, with a manifest of every file and the
  commit.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input. `make prove` runs the load-state
  proof, `make boundary-report` compares the partitions' views with flat
  timing pin by pin.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the hand-off and integration notes and the design review.
