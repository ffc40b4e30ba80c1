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

![Routed chain partition](runs/toa_chain_routed.png)

## Targets and results

Figures come from commit d645392 (partition sign-off, run r03) and b33683a
(top placement, run r04) unless the row says otherwise. Run records are in
[runs/](runs/README.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C, OCV | partition: setup +23.4 ps signed off; top: placed WNS -8.7 ps, ideal clocks | r03, r04 |
| Hold at FF | met | partition: +15.4 ps signed off; top: not yet routed | r03 |
| Fabric clock | 400 MHz | top placed, not yet signed off | r04 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 (`FIGURE measurement_cycles`) | bench, workload run |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | `make check-latency` |
| SLVT share over all levels | at most 28% | 7.8% of 200,427 placed cells | `make check-vt-mix` |
| Placed cells, all levels | about 217,000 | 200,427 (N = 5, the largest allowed) | r01, r04 |
| Partition utilization at floorplan | 52% | 51.9% | `make check-utilization` |
| Plain channels | at most 12 um | 11.88 um | `make check-channels` |
| Static drop, partition | 0.8% per rail | 0.20% VDD and VSS | r03 |
| Static drop, top | 2.2% per rail | 0.63% VDD before routing, estimate | r04 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r03 |
| Top sign-off | SIGNOFF PASS | not yet run | |

## What is closed and what is open

Closed: the specification, the RTL of both levels, the reference model and
the self-checking bench (11 runs, 100% of lines, mutants 28 of 30 at each
level), and the partition, which is routed to GDS and passes every sign-off
check.

Open: the top's clock tree, routing, GDS and whole sign-off run; flat timing
across the hierarchy and the drop sum over both levels, which need the routed
top; the scan shift simulation through every chain; RTL freeze. These are
listed in `signoff/pending` as they are measured. The design is not signed
off.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys) and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench and mutants
  of both levels, the partition's flow through placement with its floorplan
  and scan targets, equivalence of that netlist with the RTL, and the early
  sign-off of both levels.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` places the top.
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the integration notes and the design review.
