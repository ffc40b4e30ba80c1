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

## Targets and results

The design is signed off. Figures come from the layouts of commit 8fa3fd8,
signed off whole at both levels (run r06, the partition last with its bench of
commit 8757245), and the project's checks run on them. Run records are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | partition +32.5 ps, top +52.5 ps; flat across the hierarchy +2.2 ps | r06, `make check-flat-timing` |
| Hold at FF and SS | met in both modes | partition +14.0 ps, top +13.9 ps, flat +14.4 ps | r06, `make check-flat-timing` |
| Fabric clock | 400 MHz | met in the top's run | r06 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 (`FIGURE measurement_cycles`) | bench, workload run |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | `make check-latency` |
| SLVT share over all levels | at most 28% | 10.97% | `make check-vt-mix` |
| Placed cells, all levels | about 217,000 | 192,004 (N = 5, the largest allowed) | r01, r06, `make check-vt-mix` |
| Partition utilization at floorplan | 52% | 51.9% | `make check-utilization` |
| Plain channels | at most 12 um | 11.88 um | `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | met | `make check-layers` |
| Static drop per rail | 3% (0.8% partition, 2.2% top) | 0.22% + 1.29% = 1.51% | `make check-drop-sum` |
| Scan chains | every flop, at most 2,000 a chain | 36 chains shift through, 644 to 1,508 flops | `make check-scan-shift` |
| Coverage | 90% of lines and branches | partition 100% and 94.4%, top 100% and 97.9% | r06 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 and 20, top 28 and 18 | r06, r07 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r06 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels included | r06 |

## What is closed and what is open

Both levels give SIGNOFF PASS on the routed layouts, and every project check
passes, flat timing across the hierarchy included, so the design is signed
off and nothing stands in `signoff/pending`. The flat `func` setup margin is
2.2 ps, on a partition scan output routed to the west edge (run r06).

`make signoff` on a clean clone of commit 83c48d2 rebuilt both levels from
an empty build folder in 26 minutes on eight threads, gave SIGNOFF PASS at
both levels with every figure within its tolerance of `runs/signoff.csv`, and
passed every project check with the figures above.

Points that remain:

- The placed design holds 192,004 cells against the planned 217,000, with the
  interpolator at its largest allowed length (runs r01 and r06).
- Four mutants of the top's draw survive, within the bars (run r07). Two are
  terms of a partition's datapath clock gate, which change `pwr_data` only
  between passes, where no top port can show them. The partition's own bench
  checks that hold at its ports, and catches a mutant of the same gate's
  reset term in the partition's draw. The other two, a load condition of the fit's tap
  register and of the sequencer's count, give the same register values on
  every reachable path by the reasoning in r07, and have no test.
- The partition's mutant score of 30 of 30 counts its own bench, listed as an
  extra bench. The top-level bench alone catches 28 of 30 and 19 of 20 there.
- The core reset's test-mode bypass is one gate in which the pin reaches the
  partitions' reset pins by structure. Its crossing is listed on its reason and
  is printed by sign-off as not verified.
- The equivalence of RTL and netlist leaves 1,243 of 8,114 compare points of
  the partition, and 43 of 16,909 of the top, to 20,000 random cycles rather
  than proof, as the sign-off command notes.

RTL freeze is declared at commit cbac839, the last RTL change. Later RTL
changes need a reason from a report, a review or a failing test.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys) and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench, coverage
  and mutants of both levels, with the partition's own bench, the
  partition's flow through placement with its floorplan and scan targets,
  equivalence of that netlist with the RTL, and the early sign-off of both
  levels.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on
  each and the project's own checks.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the integration notes and the design review.
