# Klaipeda-TOA

Klaipeda-TOA is the eight-chain first-path time-of-arrival combiner of an
802.11az access point, built on the ASAP7 kit in two speed grades, 1.1 GHz
and 1.2 GHz. Each of
eight chain partitions (`toa_chain`, hardened once and placed eight times)
buffers both 80 MHz segments of its channel estimate in eight 256x32 SRAMs,
calibrates and interpolates the taps and sums their power. The top
(`toa_combiner`) adds the chains, sets a noise threshold, finds the first path
ahead of the strongest peak and reports it to 1/256 of a tap, with an
AHB-Lite register file on a second clock. The buffers use the memory
release's 256x32 macro in place of the withdrawn 256x64, 64 macros in all.

![Routed top with its eight partitions](runs/toa_combiner_routed.png)

## Release 1.2: two speed grades

Release 1.2 adds a 1.2 GHz speed grade to the 1.1 GHz block, as a drop-in
replacement with the same RTL, bench, function, outline and pins. The grade
is a setting of the one flow: `make signoff` builds and signs off the 1.1 GHz
grade (levels `toa_chain` and `toa_combiner`), and `make signoff GRADE=1200`
the 1.2 GHz grade (levels `toa_chain_1200` and `toa_combiner_1200`) in build
folders of its own. The constraint file of each level sets the core clock per
grade, 0.909 ns with 27.3 ps of setup uncertainty or 0.833 ns with 25 ps, and
everything else is common. The 1.2 GHz grade keeps the partition's released
netlist and outline and is closed after placement by the flow's own Vt swaps
and sizing, with two balance buffers at each partition clock pin, the
released top spine and a 60 ps minimum on the partition's scan inputs (runs
r25 to r27). Run records are in [runs/](runs/README.rst).

The release builds ran from clean clones with empty build folders at eight
threads (run r29): the 1.1 GHz grade on commit b428560 and the 1.2 GHz grade
on commit ca4c4c6, which adds only the grade's sign-off record. Each ran
`make signoff`, then `signoff run --release` and `--record` on both levels,
`make handoff` and `make handoff-flat`. The 1.1 GHz layouts came out byte for
byte those of release 1.1 (final DEFs, MD5). The GDS merge now writes no
header timestamps, so a rebuilt GDS equals its predecessor file for file.
CI (`.ci/run` on a clean clone with an empty home folder) passed on commit
306cc64, and the commit after it changes only this paragraph.

### 1.2 GHz grade

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.833 ns at SS 0.63 V 100 C, 5% OCV, 25 ps | partition +21.1 ps, top +19.9 ps, flat +19.3 ps | r27, r29, b428560; `make check-flat-timing GRADE=1200` |
| Hold at FF and SS | met in both modes | partition +15.1 ps, top +14.8 ps, flat +14.8 ps | r27, r29, b428560 |
| Fabric clock | 400 MHz | met in the top's run | r29 |
| Port budgets | as the 1.1 GHz grade, in absolute time | met; worst `cir3_valid` into `u_chain_3` +19.9 ps | r27 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 | r29 |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | `make check-latency` |
| SLVT share over all levels | at most 28% | 18.65% of 197,413 cells | `make check-vt-mix GRADE=1200` |
| Outline and pins | those of the 1.1 GHz grade | partition 11,211 um2, top 108,471 um2, same LEF and pins | r27 |
| Plain channels | at most 12 um | 11.88 um | `make check-channels GRADE=1200` |
| Routing layers | partition M1 to M6, top M1 to M7 | met | `make check-layers GRADE=1200` |
| Static drop per rail at SS, of 0.63 V | 3% (0.8% partition, 2.2% top) | VSS 0.261% + 1.669% = 1.930%, VDD 1.881% | r28, `make check-drop-sum GRADE=1200` |
| Power at SS on the workload | none stated | partition 45.45 mW, top 373.09 mW (SRAMs 311.3 mW) | r28 |
| Scan chains | every flop | 36 chains shift through, 645 to 1,508 flops | `make check-scan-shift GRADE=1200` |
| Partition views against flat timing | within 5 ps | largest -4.1 ps in both modes at SS, TT and FF | `make handoff-flat GRADE=1200` |
| DRC | no marker | default draws pass; stand-in passes the partition's 85 and the top's 548 never-drawn windows with top wiring, 353 partition-only top windows not run at the top | r22, `make drc-windows GRADE=1200` |
| Sign-off | SIGNOFF PASS at the release bars | partition and top PASS, `--record` and `--release` | r27, r29 |

### 1.1 GHz grade

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.909 ns at SS 0.63 V 100 C, 5% OCV, 27.3 ps | partition +32.5 ps, top +70.3 ps, flat +32.0 ps | r20, r29, b428560 |
| Hold at FF and SS | met in both modes | partition +14.0 ps, top +14.7 ps, flat +14.0 ps | r29, b428560 |
| Throughput | at most 2,400 core cycles a measurement | 2,374 | r29 |
| Latency SRAM read to combined power | exactly 13 cycles | 13 on every chain and segment | `make check-latency` |
| SLVT share over all levels | at most 28% | 10.90% of 192,928 cells | r29 |
| Die area | partition at most 11,250 um2, top at most 108,500 um2 | 11,211 and 108,471 um2 | r29 |
| Partition utilization at floorplan | 52% | 51.9% | `make check-utilization` |
| Plain channels, layers | at most 12 um; M1 to M6 and M1 to M7 | 11.88 um; met | r29 |
| Static drop per rail at SS, of 0.63 V | 3% (0.8% partition, 2.2% top) | VSS 0.246% + 1.558% = 1.804%, VDD 1.758% | r28, r29 |
| Power at SS on the workload | none stated | partition 42.43 mW, top 347.82 mW (SRAMs 294.0 mW) | r28 |
| Scan chains | every flop | 36 chains, 645 to 1,508 flops | r29 |
| Partition views against flat timing | within 5 ps | -2.6 to +1.6 ps | r19, r29 |
| Top views against the top's timing | within 5 ps, both modes | within 1.6 ps in `func` and in `shift` | r24 |
| DRC | no marker | no judged marker in 17 and 10 draws; the stand-in passes every window no draw reached (29 and 331) | r14, r22, `make drc-windows` |
| Sign-off | SIGNOFF PASS at the release bars | partition and top PASS, `--record` and `--release` | r29 |

Common to both grades: coverage 100% of lines and 94.4% of branches on the
partition's own bench, 100% and 99.1% at the top (r16, r17); mutants 30 and
20 at the partition, 28 and 19 at the top in the release draw (r16, r17);
placed cells 192,928 (1.1 GHz) and 197,413 (1.2 GHz) against the first
estimate of about 217,000 (r01).

## What is closed and what is open

Both grades give SIGNOFF PASS at both levels in whole runs with `--record`
and at the release bars, and every project check passes, flat timing across
the hierarchy in both modes at SS, TT and FF included. The one flat figure
of each grade is `make check-flat-timing`'s, on sign-off's extraction and
reference (r24). The top's merged views are held to the top's own timing in
`shift` as well as `func` (r24). Two items stand in `signoff/pending`.

- Top mutant 105 of the draw with seed 23 (bit 15 of the sequence number
  stuck) still counts as a survivor. No bench run reaches it, since it first
  differs after 32,768 measurements. `make prove` now proves by k-induction at
  the top's result port that each record carries the last one's sequence
  number plus one modulo 2^16, and 0 after a core reset, and refuses the
  mutant's change (r23).
- DRC over every window stays in `signoff/pending` with a reason that starts
  with `tool:`, since sign-off's draws favour windows with cells. Our
  stand-in, `make drc-windows`, now agrees with sign-off on drawn windows
  (the old disagreement was clip-edge cuts read in their cells' coordinates)
  and passes every window that no draw reached at 1.1 GHz (29 partition and
  331 top windows). At 1.2 GHz it passed the partition's 85 and the top's
  548 never-drawn windows with top wiring; the top's 353 that hold only a
  partition's inside were not run at the top (r22). It leaves out the SRAM
  LEF pins that sign-off adds to partition clips.
- The 1.2 GHz top's clock tree moved by 40 ps between layouts that differed
  by one site of spine width (r27), so its margin of about 20 ps rests on a
  tree that the flow does not hold steady. The partition's scan inputs in the
  1.2 GHz grade rely on at least 60 ps of the top's wire, which flat hold
  timing checks.
- Proofs for the top's gate-enable survivors use our own models of the clock
  gate cell and the SRAM, and five partition mutants set aside by sign-off's
  own rule have no proof of ours (r16, r17).
- The equivalence of RTL and netlist leaves 1,243 of 8,114 compare points of
  the partition, and 44 or 45 of 16,909 of the top, to 20,000 random cycles.
- The placed design holds 192,928 or 197,413 cells against the first
  estimate of about 217,000 (r01, r08). The top's die is 108,471 um2 against
  its goal of 108,500 um2.
- Each SRAM counts 3.09 mW (1.1 GHz) or 3.36 mW (1.2 GHz) from its typical
  view plus the 1.5 mW that the limits add, against the specification's
  assumption of 1.5 mW a macro (r15, r28).
- `make check-flat-timing-flow-estimate` and `make
  boundary-report-flow-estimate` keep the flow's own extraction for work
  before sign-off; their figures are estimates and are not quoted.

RTL freeze is declared at commit cbac839. The one RTL change since is the
reset synchronizer's bypass (r09). No step of the 1.2 GHz grade changed the
RTL.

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
- `make signoff` rebuilds both levels of the 1.1 GHz grade to GDS, runs the
  sign-off command on each, the top's drop report and the project's own
  checks. Every target below takes `GRADE=1200` for the 1.2 GHz grade, whose
  builds, sign-off runs and checks go to folders of their own
  (`build/toa_chain_1200`, `build/signoff/toa_combiner_1200`,
  `build/checks_1200`).
- `make handoff` writes the hand-off package to `build/handoff/` (or
  `build/handoff_1200/`) from the built layouts and sign-off runs, with a
  manifest of every file, the commit, the grade and its clock.
- `make drc-review` runs sign-off's DRC over the draws of windows that run
  r14 lists, two at a time, again wherever a layout changed in content, and
  tabulates the windows that they covered (`make drc-coverage`). `make
  drc-windows` runs our stand-in, the flow's deck on clips, on the windows
  that no draw reached at both levels (r22).
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make signoff-views` writes the partition's views for sign-off, in both
  modes from sign-off's extraction, once the partition's sign-off run exists
  (`make signoff` does this in order).
- `make checks` runs the project's own checks, and `make checks-cases` shows
  each of them failing on its bad input. `make prove` runs the formal proofs
  (load state, datapath gate, read pattern, sequence number) and `make
  prove-case` their bad inputs. `make handoff-flat` holds the partition's
  views to flat timing, and `make boundary-report` compares them pin by pin,
  both on sign-off's extraction.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the hand-off and integration notes and the design review.
