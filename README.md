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

Figures come from the layouts of commit 85c4e3d, signed off whole at both
levels (runs r03 and r05), and the project's checks run on them. Run records
are in [runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV | partition +23.4 ps, top +12.8 ps; flat across the hierarchy -3.8 ps (open) | r03, r05, `make check-flat-timing` |
| Hold at FF and SS | met in both modes | partition +15.4 ps, top +13.6 ps | r03, r05 |
| Fabric clock | 400 MHz | met in the top's run | r05 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 (`FIGURE measurement_cycles`) | bench, workload run |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | `make check-latency` |
| SLVT share over all levels | at most 28% | 9.6% | `make check-vt-mix` |
| Placed cells, all levels | about 217,000 | 193,177 (N = 5, the largest allowed) | r01, `make check-vt-mix` |
| Partition utilization at floorplan | 52% | 51.9% | `make check-utilization` |
| Plain channels | at most 12 um | 11.88 um | `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | met | `make check-layers` |
| Static drop per rail | 3% (0.8% partition, 2.2% top) | 0.20% + 1.29% = 1.49% | `make check-drop-sum` |
| Scan chains | every flop, at most 2,000 a chain | 36 chains shift through, 644 to 1,508 flops | `make check-scan-shift` |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r03 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels included | r05 |

## What is closed and what is open

The sign-off command passes at both levels on the routed layouts, and every
project check passes except flat timing. The design is not signed off,
because the project's flat timing across the hierarchy misses `func` setup at
SS by 3.8 ps on a partition scan output routed to the west edge
(`signoff/pending`, run r05). A stronger output buffer on the partition's
scan outputs is the next step.

Other open points:

- The placed design holds 193,177 cells against the planned 217,000, with the
  interpolator at its largest allowed length (run r01).
- Mutants pass their bars at both levels, but the survivors (four in the
  top's draw, three in the partition's) are not yet answered by better tests:
  clock-gate enable terms of the partition's datapath gate, whose loss the
  two-state bench cannot see, a fit load and a sequencer
  count whose changes no port shows, and a read-data bit of a tap buffer and a
  partial-product bit whose effect on the power does not move a result
  record.
- The core reset's test-mode bypass is one gate in which the pin reaches the
  partitions' reset pins by structure. Its crossing is listed on its reason and
  is printed by sign-off as not verified.

RTL freeze is declared at commit cbac839, the last RTL change. Later RTL
changes need a reason from a report, a review or a failing test.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys) and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench and mutants
  of both levels, the partition's flow through placement with its floorplan
  and scan targets, equivalence of that netlist with the RTL, and the early
  sign-off of both levels.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on
  each and the project's own checks.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the integration notes and the design review.
