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

![Routed top of revision 1 with its eight partitions](runs/toa_combiner_eco1_routed.png)

## Release 1.5: the tall derivative

The tall derivative `toa_combiner_tall` is the same block, with revision 1's
function, for a tall and narrow slot in the chip floorplan: the eight
released 1.1 GHz partitions, byte for byte, in two columns of four rows with
the spine between the columns (the specification's Derivative section). Its
floorplan, pins, power grid and bumps, clock trunk, scan, spares, closure and
sign-off are its own; rows 0 and 1 hold chains 0 to 3 and rows 2 and 3 chains
4 to 7, so that the adder tree's pairs meet in one channel, and every bus to
a far row takes a repeater in each channel that it crosses. The released
levels of both grades still build byte for byte (`make released-layouts`).

![Routed tall derivative](runs/toa_combiner_tall_routed.png)

The derivative misses its outline: the spine had to be 48 um wide for the
top's own logic to route, so the die is 265.302 x 443.340 um, 117,619 um2
against the goal of 110,000 um2 and 15.3 um over the 250 um width bound. The
spine is the only path up the die for that logic, and narrower spines
overflowed or left the router or the slew limit unmet (r38). Both misses are
in `signoff/pending`. Everything else closed.

| Target | Required | Released 1.1 GHz top, revision 1 (r34, r36, 768acc3) | Tall derivative (r39, f4d01c9) |
|---|---|---|---|
| Outline | die at most 110,000 um2; at most 250 um wide | 482.868 x 224.640 um, 108,471 um2 (goal 108,500) | 265.302 x 443.340 um, 117,619 um2: **open** (6.9% over); 265.3 um wide: **open** |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27.3 ps | 0.909 ns | top +63.7 ps, flat +24.3 ps | top +49.5 ps, flat +24.2 ps |
| Hold at FF and SS, both modes | met | top +12.1 ps, flat +12.1 ps | top +14.8 ps, flat +14.6 ps |
| Estimator paths to the far rows | met | (no far rows) | worst `cir5_valid` +51.9 ps at SS (sign-off); placed and after the tree in r38 |
| `clk_core` insertion delay at SS | published | 399.1 ps | 403.0 ps |
| Perturbed build (spine one site wider) | timing met | | sign-off's timing group PASS, setup +20.3 ps, hold +14.5 ps (r39) |
| Throughput, latency | 2,400 cycles; 13 edges | 2,374; 13 | 2,374; 13 on all 16 chain segments |
| SLVT share over all levels | at most 28% | 11.08% of 198,552 cells | 10.90% of 200,230 cells |
| Static drop per rail at SS, both levels, of 0.63 V | 3% (top 2.2%) | VSS 1.812% | VSS 1.736% (top 1.490%), VDD 1.604% |
| Power at SS on the workload | none stated | 349.99 mW | 350.85 mW |
| Plain channels, layers | 12 um; M1 to M7 | 11.88 um; M1 to M7 | 8.1 um; M1 to M7 |
| Spare cells | every kind within 22 um | 20.7 um | 20.7 um, 56 groups |
| Scan shift | every chain | 36 chains, 26,291 flops | 36 chains, 26,297 flops |
| DRC | no judged marker | draws and stand-in pass (r35) | sign-off's default draw passes (243 of 1,215 windows); the stand-in agrees on 81 drawn windows and passes all 972 never-drawn ones (r40) |
| Sign-off | SIGNOFF PASS | PASS (r36) | partition SIGNOFF PASS; derivative SIGNOFF OPEN, 28 checks passed, the area goal open (r39, r41) |

The figures of the derivative come from the working build's sign-off run
with `--record` (r39) and from `make signoff-tall` on a clean clone of
f4d01c9 with an empty build folder at eight threads (r41), whose layouts
equal the working build's by MD5 (DEF 9e3e7dd9..., GDS 426a56a4...). In
that clone the partition gave SIGNOFF PASS, every project check passed on the
derivative but the outline check (width), and the derivative's run failed
only on `record`, since the level had no recorded row yet; once the rows
were committed the same clone ran the derivative with `--release`
(28 checks passed and the recorded figures compared equal; SIGNOFF FAIL
under the release bars on the open area goal alone). `make released-layouts` passed all twelve released files in
the same clone. The perturbed build is `make perturb-tall`.

## Release 1.4: metal revision 1

Release 1.4 is revision 1 of the top in both speed grades: sub-word reads
and a `REVISION` field (bits 11:8 of `CONFIG`, reading 1) in the AHB-Lite
slave, made in metal alone on release 1.3's routed tops. No cell was added,
removed, moved or resized. The partitions, the base RTL, the locked bench,
the limits, the outlines and the pins are those of release 1.3, and the base
tops are still built at this commit, byte for byte as released
(`make check-eco-base`).

- The change is written in the specification (Revision 1) and the interface
  (AHB-Lite slave), and made as patches under `eco/`: RTL, reference model and
  bench, applied by make to copies. Revision 1's bench fails where expected
  on the base RTL, and the locked bench on revision 1's RTL, in all twelve
  runs (r34).
- One ECO script (`eco/revision1.tcl`) maps the change onto 24 spare gates
  of the five spare groups nearest the slave in each grade, ties every freed
  input through its group's tie cell and routes only the touched nets, on M2
  and M3. At 1.1 GHz every layer from V3 up is unchanged. At 1.2 GHz the
  router moved four neighbours' V3 vias, so that grade's masks differ on V3
  and M4 too (r34).
- The ECO'd tops are sign-off levels of their own, `toa_combiner_eco1` and
  `toa_combiner_1200_eco1`, with the base's locked limits, a frozen table
  against release 1.3's routed top and goals of zero cells added, removed,
  moved and resized.
- The 1.2 GHz top view's hold miss in `shift` is traced and fixed in how the
  view is written (r37).

Each grade was built from a clean clone of commit 768acc3 with an empty
build folder at eight threads (r36). `make signoff` gave SIGNOFF PASS at the
partition and the ECO'd top, `make check-eco-base` found the partition and
base top DEFs equal to release 1.3's, and every project check passed on the
ECO'd top. The base top's run in each clone was killed for memory while both
clones' base tops were signed off at once; run again in the same clone with
nothing rebuilt, each gave SIGNOFF PASS. `signoff run --release` passed at
the partitions and the ECO'd tops, `signoff lock` passed, and `make handoff`
and `make handoff-flat` of revision 1 passed in both grades. The ECO'd
layouts equal the working build's (MD5). The ECO'd tops were also signed off
in the working build with `--record` (r34). The figures below are those of
the release runs, which equal the working build's. CI (`.ci/run` on a clean
clone with an empty home folder) passed on commit 4280f1a in 889 s, and the
commits after it change only this README, `runs/` and `signoff/pending`.

### 1.2 GHz grade

| Target | Required | Release 1.3 (r33, 949a0c2) | Revision 1 (r34) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0.833 ns | partition +16.1 ps, top +37.6 ps, flat +24.1 ps | partition +16.1 ps, top +37.6 ps, flat +24.1 ps |
| Hold at FF and SS, both modes | met | partition +13.8 ps, top +13.3 ps, flat +13.3 ps | partition +13.8 ps, top +13.3 ps, flat +13.3 ps |
| Metal-only change | no cell added, removed, moved or resized | | 0, 0, 0, 0; 24 spare gates in 5 groups; 63 nets rerouted; masks M1 to M4 (V1 to V3) |
| `clk_core` insertion delay at SS | as published, 469.9 ps | 469.9 ps | 469.9 ps |
| Throughput, latency | 2,400 cycles; 13 cycles | 2,374; 13 | 2,374; 13 |
| SLVT share over all levels | at most 28% | 17.94% of 199,855 cells | 17.94% of 199,855 cells |
| Static drop per rail at SS, of 0.63 V | 3% | VSS 1.932% | VSS 1.932% |
| Power at SS on the workload | none stated | top 373.56 mW | top 373.55 mW |
| Spare cells | every kind within the stated distance | 20.7 of 22 um at the top | unused kinds 20.7 of 22 um; used kinds 60.3 of 65 um from a free spare |
| Top views against the top's timing | within 5 ps | misses in `shift` (-8.7 ps) | within 3.8 ps in both modes (r36, r37) |
| DRC | no judged marker | the top's 724 windows over partitions not run | sign-off's default draw passes; the stand-in passes the 724 never-drawn windows over partitions and the 18 windows with a changed wire (r35) |
| Sign-off | SIGNOFF PASS at the release bars | PASS (r33) | PASS from a clean clone, `--release` at the partition and the ECO'd top (r36, 768acc3) |

### 1.1 GHz grade

| Target | Required | Release 1.3 (r33, 949a0c2) | Revision 1 (r34) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27.3 ps | 0.909 ns | partition +24.8 ps, top +63.7 ps, flat +24.3 ps | partition +24.8 ps, top +63.7 ps, flat +24.3 ps |
| Hold at FF and SS, both modes | met | partition +16.5 ps, top +11.9 ps, flat +12.0 ps | partition +16.5 ps, top +12.1 ps, flat +12.1 ps |
| Metal-only change | no cell added, removed, moved or resized | | 0, 0, 0, 0; 24 spare gates in 5 groups; 84 nets rerouted; masks M1 to M3 (V1, V2) |
| `clk_core` insertion delay at SS | as published, 399.0 ps | 399.0 ps | 399.1 ps |
| Throughput, latency | 2,400 cycles; 13 cycles | 2,374; 13 | 2,374; 13 on all 16 chain segments |
| SLVT share over all levels | at most 28% | 11.08% of 198,552 cells | 11.08% of 198,552 cells |
| Static drop per rail at SS, of 0.63 V | 3% | VSS 1.812% | VSS 1.812% |
| Power at SS on the workload | none stated | top 349.99 mW | top 349.99 mW |
| Spare cells | every kind within the stated distance | 20.7 of 22 um at the top | unused kinds 20.7 of 22 um; used kinds 57.0 of 65 um from a free spare |
| Top views against the top's timing | within 5 ps | within 1.1 ps | within 1.4 ps in both modes (r36) |
| DRC | no judged marker | the top's 721 windows over partitions not run | sign-off's default draw passes; the stand-in passes the 721 never-drawn windows over partitions and the 16 windows with a changed wire (r35) |
| Sign-off | SIGNOFF PASS at the release bars | PASS (r33) | PASS from a clean clone, `--release` at the partition and the ECO'd top (r36, 768acc3) |

Common to both grades: channels 11.88 um, layers M1 to M6 and M1 to M7,
partition utilization 0.519 (0.523 with spares), 36 scan chains of 653 to
1,508 flops (26,291 flops) shifted through in simulation, revision 1's bench
with 100% of lines and 99.1% of branches covered and its mutants passing at
the release draw (survivors 7, 29 and 97 as in release 1.3).

## What is closed and what is open

The tall derivative is closed but for its outline: every sign-off check but
the area goal passes, and every project check but the width bound (r39,
r41). Items that stay open for it:

- The die is 117,619 um2 against the goal of 110,000 um2 and 265.3 um wide
  against 250 um (`signoff/pending`, rows `toa_combiner_tall:goals:die_area_um2`
  and `outline-width`). The spine is 48 um, the narrowest of the trials that
  routed with every slew limit met (r38); spines between 44 and 48 um were
  not tried.
- `--release` cannot pass while the area goal is open (r41).
- DRC over every window stays under the `tool:` row: sign-off's draw
  reached 243 of the derivative's 1,215 windows, and the stand-in passed the
  other 972 and agreed with sign-off on 81 drawn ones (r40).
- The hand-off package (243 files, views within 1.9 ps and flat within
  3.3 ps) was written from the clean clone's first sign-off run of the
  derivative, whose verdict was FAIL on `record` alone; the record run of the
  same layout later gave OPEN, and the package was not written again (r41).
- The plan's review asked for the far rows to go to the chains whose buses
  stand over their pins (T2). The far rows hold chains 4 to 7 instead, so
  that the adder tree's pairs meet; chains 5 and 6 jog about 55 um, and every
  estimator path passes (worst +51.9 ps).
- The flow's own timing reports after the tree read the far rows' estimator
  paths up to 120 ps pessimistic, since the stage scripts read the
  constraints before the wires and take a late spare flop as the budgets'
  reference; the stage scripts keep their released order so that the
  released layouts stay as they are (r38). Sign-off's timer is not affected.
- The perturbed build passes sign-off's timing group, but its worst path
  moved from the detector to the adder tree and lost 29 ps, so a change of
  the derivative's placement needs its own sign-off (r39).

Revision 1 is signed off in both grades: SIGNOFF PASS at the partition, the
base top and the ECO'd top from clean clones (the base tops on a second run
in the same clone), `--release` at the partitions and the ECO'd tops, every
project check passing on the ECO'd tops, and the hand-off packages of
revision 1 passing their view, flat and manifest checks (r36). Items that
stay open:

- DRC over every window stays in `signoff/pending` with a reason that starts
  with `tool:`, since sign-off's draws favour windows with cells. On revision 1's tops every window that
  holds a changed wire and every never-drawn window over a partition passed
  the stand-in in both grades, which closes the 1,445 windows that release
  1.3 left out (r35). The stand-in stays in place of sign-off for windows
  that its draws do not reach.
- `--record` was run on the two ECO'd tops (PASS, r34). The partitions' and
  base tops' recorded figures are release 1.3's, and every clean-clone run
  compared equal with them. A working-build `--record` run of the 1.1 GHz
  base top passed every check but DRC, whose window 15 lost its KLayout run
  to a stray kill of ours, so it was not a whole pass (r36).
- The 1.2 GHz grade's masks differ from release 1.3's on V3 and M4 as well
  as M1 to M3, since the router moved four neighbouring nets' vias to make
  way for the change. Other orders or seeds of the router were not tried
  (r34).
- A used spare flop cannot be told from a free one by the spares check, since
  its output always drives the scan chain. Revision 1 uses none. The kinds
  that it used are judged against a restated bound of 65 um from a free
  spare (r34).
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
changed the RTL, and revision 1 leaves `rtl/` and `tb/` as they are: its RTL,
model and bench are the patches under `eco/`.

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
- `make signoff` rebuilds the partition, the base top and the ECO'd top of
  revision 1 of the 1.1 GHz grade to GDS, runs the sign-off command on each,
  compares the partition and base top DEFs with release 1.3's
  (`make check-eco-base`), and runs the top's drop report and the project's
  own checks on the ECO'd top. Every target below takes `GRADE=1200` for the 1.2 GHz grade, whose
  builds, sign-off runs and checks go to folders of their own
  (`build/toa_chain_1200`, `build/signoff/toa_combiner_1200`,
  `build/checks_1200`).
- `make signoff-tall` rebuilds the partition and the tall derivative
  (`TOP_LEVEL=toa_combiner_tall`, 1.1 GHz only) to GDS, runs the sign-off
  command on both and the project's own checks on the derivative, the
  outline check (`make check-outline`) among them. `make perturb-tall` builds
  the derivative with its spine one site wider and times it by sign-off's
  timing group, `make top-drop-map TOP_LEVEL=toa_combiner_tall` draws its
  drop map, and `make handoff TOP_LEVEL=toa_combiner_tall` writes its package
  to `build/handoff_tall/`. `make released-layouts` rebuilds the six
  released layouts of both grades without sign-off and compares every final
  DEF and GDS with the release's checksums.
- `make eco-sources` applies revision 1's patches to copies under
  `build/eco1/`, `make eco-synth` resynthesises revision 1's RTL for the
  equivalence check, and `make eco` runs the ECO stage on the finished base
  top. `make eco-cross-runs` runs each revision's bench on the other's RTL.
  `make handoff TOP_LEVEL=toa_combiner_eco1` (or `GRADE=1200
  TOP_LEVEL=toa_combiner_1200_eco1`) writes revision 1's package with its
  change list and mask list, and `make eco-drc-windows` runs the DRC
  stand-in on the ECO'd top's changed windows and its never-drawn windows
  over partitions.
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
