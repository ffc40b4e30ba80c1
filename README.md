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

## Release 1.3: spare cells and a steady top clock tree

Release 1.3 replaces release 1.2 with the same RTL, bench, function, cycle
latency, outlines and pins in both speed grades. It adds spare cells for
metal-only changes and a top clock tree that the flow holds steady. The core
clock's insertion delay stays within 2.1 ps of release 1.2's, and the one
figure that chip integration must take anew is the 1.2 GHz grade's fabric
clock insertion delay, 23.3 ps earlier at SS (integration note, Clocks).

- Both levels carry groups of 13 spare cells (the design's scan flop, NAND2,
  NOR2, two inverters, two buffers, AO22, XOR2, AOI21, OAI21 and both tie
  cells), 32 groups in each partition and 50 at the top, placed and fixed by
  a flow stage after the floorplan so that every point of the rows is within
  15 um (partition) or 22 um (top) of a spare of every kind (run r31). The
  spare flops are on the scan chains and the core clock's tree. The hand-off
  package lists every spare with its place and connections, and the
  integration note says how a metal change uses them.
- The top's clock trunk is now built by script from the floorplan, from the
  west pin along the row channel to the spine, and delay runs set to each
  clock's target latency feed the taps that the tree builder works below. The
  1.2 GHz top's mean latency had moved by 40 ps between near-identical
  floorplans (r27); one more site of spine now moves it by 3.9 ps at sign-off
  and every partition clock pin by at most 3.8 ps on the flow's extraction
  (r30, r33).
- Both grades keep the released spine, the top's own core scan chains end in
  a flop beside their pins, and no chain starts on a spare flop (r31).
- The DRC stand-in's clips carry the SRAM LEF pins as sign-off's do (r32).

Each grade was signed off on the new layouts in whole runs with `--record`
(SIGNOFF PASS at all four levels, every project check passing), and then
built from a clean clone of commit 949a0c2 with an empty build folder at
eight threads (run r33): `make signoff` gave SIGNOFF PASS at both levels
with every project check passing, `signoff run --release` passed at all four
levels, and the layouts equal the working build's. The 1.1 GHz clone's first
`make signoff` lost its top run to the machine's memory limit while three
sign-off runs went at once, and passed when run again in the same clone. The
1.2 GHz hand-off package misses one view check (below). CI (`.ci/run` on a
clean clone with an empty home folder) passed on commit 75a2122 in 421 s,
and the commit after it changes only this README. Run records are in
[runs/](runs/README.rst).

### 1.2 GHz grade

| Target | Required | Release 1.2 (r29) | Release 1.3 (r33, 949a0c2) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0.833 ns | partition +21.1 ps, top +19.9 ps, flat +19.3 ps | partition +16.1 ps, top +37.6 ps, flat +24.1 ps |
| Hold at FF and SS, both modes | met | partition +15.1 ps, top +14.8 ps, flat +14.8 ps | partition +13.8 ps, top +13.3 ps, flat +13.3 ps |
| `clk_core` insertion delay at SS (mean of the top's registers) | as published, 472.0 ps | 472.0 ps | 469.9 ps; 473.8 ps with the spine one site wider |
| Throughput | at most 2,400 core cycles a measurement | 2,374 | 2,374 |
| Latency SRAM read to combined power | exactly 13 cycles | 13 | 13 on every chain and segment |
| SLVT share over all levels | at most 28% | 18.65% of 197,413 cells | 17.94% of 199,855 cells |
| Outline and pins | those of release 1.2 | partition 11,211 um2, top 108,471 um2 | the same die, LEF and pins |
| Plain channels, routing layers | at most 12 um; M1 to M6 and M1 to M7 | 11.88 um; met | 11.88 um; met |
| Static drop per rail at SS, of 0.63 V | 3% (0.8% partition, 2.2% top) | VSS 1.930%, VDD 1.881% | VSS 0.261% + 1.671% = 1.932%, VDD 1.883% |
| Power at SS on the workload | none stated | partition 45.45 mW, top 373.09 mW | partition 45.51 mW, top 373.56 mW |
| Scan chains | every flop | 36 chains, 25,982 flops | 36 chains, 26,291 flops, 653 to 1,508 a chain |
| Spare cells | about 2% of each level, every kind within the stated distance | none | partition 416 (1.95% of cells, 1.45% of area, 0.28% of leakage), top 650 (2.21%, 1.64%, 0.17%); 13.2 of 15 um and 20.7 of 22 um |
| Partition utilization | 52% at the floorplan, at most 53% with spares | 51.9% | 51.9%, 52.3% with spares |
| Partition views against flat timing, top views against the top's timing | within 5 ps | -4.1 ps; within 5 ps | flat -2.4 ps in both modes; the top's view misses in `shift` at SS (-8.7 ps, hold of `ahb_hready`) and TT (-6.0 ps), listed in `signoff/pending` |
| DRC | no judged marker | default draws; stand-in on 85 partition and 548 top windows | default draws (36 partition, 226 top windows) pass; stand-in agrees on the partition's 36 and passes its other 85; its 177 never-drawn top-level windows pass; 724 top windows over partitions not run |
| Sign-off | SIGNOFF PASS at the release bars | PASS, `--record` and `--release` | PASS in whole runs with `--record`, `make signoff` from a clean clone and `--release` at both levels (r33) |

### 1.1 GHz grade

| Target | Required | Release 1.2 (r29) | Release 1.3 (r33, 949a0c2) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27.3 ps | 0.909 ns | partition +32.5 ps, top +70.3 ps, flat +32.0 ps | partition +24.8 ps, top +63.7 ps, flat +24.3 ps |
| Hold at FF and SS, both modes | met | partition +14.0 ps, top +14.7 ps, flat +14.0 ps | partition +16.5 ps, top +11.9 ps, flat +12.0 ps |
| `clk_core` insertion delay at SS | as published, 399.5 ps | 399.5 ps | 399.0 ps |
| Throughput, latency | 2,400 cycles; 13 cycles | 2,374; 13 | 2,374; 13 |
| SLVT share over all levels | at most 28% | 10.90% of 192,928 cells | 11.08% of 198,552 cells |
| Die area | partition at most 11,250 um2, top at most 108,500 um2 | 11,211 and 108,471 um2 | 11,211 and 108,471 um2, same pins |
| Static drop per rail at SS, of 0.63 V | 3% (0.8% partition, 2.2% top) | VSS 1.804%, VDD 1.758% | VSS 0.246% + 1.566% = 1.812%, VDD 1.766% |
| Power at SS on the workload | none stated | partition 42.43 mW, top 347.82 mW | partition 42.64 mW, top 349.99 mW |
| Scan chains | every flop | 36 chains, 25,982 flops | 36 chains, 26,291 flops |
| Spare cells | as above | none | partition 416 (1.96%, 1.45%, 0.42% of leakage), top 650 (2.23%, 1.62%, 0.19%); 13.2 of 15 um and 20.7 of 22 um |
| Views against flat timing and against the top's timing | within 5 ps | -2.6 to +1.6 ps; within 1.6 ps | flat -3.2 ps; the top's views within 1.1 ps in both modes |
| DRC | no judged marker | every window by 17 and 10 draws and the stand-in | default draws (36 partition, 226 top windows) pass; stand-in agrees on the partition's 36 and passes its other 85; the top's 180 never-drawn top-level windows pass; 721 top windows over partitions not run |
| Sign-off | SIGNOFF PASS at the release bars | PASS, `--record` and `--release` | PASS in whole runs with `--record`, `make signoff` from a clean clone and `--release` at both levels (r33) |

Common to both grades: coverage 100% of lines and 94.4% of branches on the
partition's own bench, 100% and 99.1% at the top (r16, r17); mutants at the
release draw pass at both levels (r16, r17); placed cells 198,552 (1.1 GHz)
and 199,855 (1.2 GHz) with the spares, against the first estimate of about
217,000 (r01).

## What is closed and what is open

Both grades give SIGNOFF PASS at both levels in whole runs with `--record`,
and every project check passes, flat timing across the hierarchy in both
modes at SS, TT and FF included. Items that stay open:

- DRC over every window stays in `signoff/pending` with a reason that starts
  with `tool:`, since sign-off's draws favour windows with cells. On release
  1.3's layouts every partition window is checked in both grades, by
  sign-off's default draw (36) or the stand-in (85), and the stand-in, whose
  clips now carry the SRAM LEF pins, passed the tops' never-drawn top-level
  windows (180 and 177). The tops' 1,445 never-drawn windows over the
  partitions were not run for time (r32).
- The 1.2 GHz hand-off package's check of the top's timing view against
  the top's own timing misses its 5 ps bound in `shift`: the hold of
  `ahb_hready` reads 8.7 ps off at SS and 6.0 ps at TT (4.6 ps at FF, and
  within 3.8 ps everywhere in `func`). It lies on the fabric clock, whose
  1.2 GHz tree now arrives 23 ps earlier, and was not traced. The row
  `handoff-views-1200-shift` stands in `signoff/pending` (r33). The 1.1 GHz
  package passes every check.
- Top mutant 105 of the draw with seed 23 (bit 15 of the sequence number
  stuck) still counts as a survivor. No bench run reaches it, since it first
  differs after 32,768 measurements. `make prove` proves the sequence number
  at the top's result port by k-induction and refuses the mutant (r23).
- The 1.2 GHz top with its spine one site wider, the layout that shows the
  tree steady, misses two paths at sign-off that do not involve the tree:
  `res_data[23]` by 8.4 ps at SS and the hold of `scan_in[3]` into
  `u_chain_0` by 5.0 ps at FF (r33). The released layout passes with
  +37.6 ps, but a small change of placement moved that grade's worst path by
  some 46 ps, so any change of the top's placement at 1.2 GHz needs its own
  sign-off.
- In the 1.2 GHz grade the fabric clock's delay run cannot reach its target,
  and its insertion delay came 23.3 ps earlier than release 1.2's; the
  integration note publishes the new figures as a change for the chip.
- At 1.1 GHz the partitions' clock pins already take the fastest balance
  buffer, and their registers arrive about 14 ps after the top's own on the
  flow's extraction (r30).
- The spare flops hang on a clock tap of their own and arrive 38 ps
  (1.1 GHz) and 24 ps (1.2 GHz) after the other registers' mean, so a fix
  that uses one must be timed with that clock. Two strips of rows too narrow for a spare flop
  are not judged by the spares check: the partition's 0.32 um strip beside
  its last macro and the top's 1.13 um west margin (r31).
- Proofs for the top's gate-enable survivors use our own models of the clock
  gate cell and the SRAM, and five partition mutants set aside by sign-off's
  own rule have no proof of ours (r16, r17).
- The equivalence of RTL and netlist leaves 1,245 of 8,133 compare points of
  the partition, and 43 of 16,927 of the top, to 20,000 random cycles.
- The placed design holds 198,552 or 199,855 cells against the first
  estimate of about 217,000 (r01, r08). The top's die is 108,471 um2 against
  its goal of 108,500 um2.
- Each SRAM counts about 3.1 mW (1.1 GHz) or 3.4 mW (1.2 GHz) from its
  typical view plus the 1.5 mW that the limits add, against the
  specification's assumption of 1.5 mW a macro (r15, r28).
- `make check-flat-timing-flow-estimate` and `make
  boundary-report-flow-estimate` keep the flow's own extraction for work
  before sign-off; their figures are estimates and are not quoted.

RTL freeze is declared at commit cbac839. The one RTL change since is the
reset synchronizer's bypass (r09). No step of the 1.2 GHz grade or of release 1.3
changed the RTL.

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
- `make drc-review` runs sign-off's DRC over further draws of windows, two
  at a time, again wherever a layout changed in content, and tabulates the
  windows that the draws covered (`make drc-coverage`). `make drc-windows`
  runs our stand-in, the flow's deck on clips that carry the SRAM LEF pins as
  sign-off's do, on the windows that no draw reached at both levels (r22,
  r32); `DRC_JOBS` sets its parallel runs.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views. `make top` builds the top to GDS.
- `make signoff-views` writes the partition's views for sign-off, in both
  modes from sign-off's extraction, once the partition's sign-off run exists
  (`make signoff` does this in order).
- `make checks` runs the project's own checks, `make check-spares` among
  them, and `make checks-cases` shows each of them failing on its bad input.
  `make spare-share` gives the spare cells' share of each level's cells, area
  and leakage, and `make top-clock-report` the clock latency at every
  partition pin. `SPINE_EXTRA_SITES=1 make top TOP_BUILD=...` builds the top
  with a wider spine, to show how far the tree moves. `make prove` runs the formal proofs
  (load state, datapath gate, read pattern, sequence number) and `make
  prove-case` their bad inputs. `make handoff-flat` holds the partition's
  views to flat timing, and `make boundary-report` compares them pin by pin,
  both on sign-off's extraction.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the hand-off and integration notes and the design review.
