# Klaipeda-TOA

Klaipeda-TOA is the eight-chain first-path time-of-arrival combiner of an
802.11az access point, built on the ASAP7 kit in two speed grades, 1.1 GHz
and 1.2 GHz, and a tall derivative of the 1.1 GHz grade. Each of
eight chain partitions (`toa_chain`, hardened once and placed eight times)
buffers both 80 MHz segments of its channel estimate in eight 256x32 SRAMs,
calibrates and interpolates the taps and sums their power. The top
(`toa_combiner`) adds the chains, sets a noise threshold, finds the first path
ahead of the strongest peak and reports it to 1/256 of a tap, with an
AHB-Lite register file on a second clock. The buffers use the memory
release's 256x32 macro in place of the withdrawn 256x64, 64 macros in all.

![Routed 1.1 GHz top of release 1.6 with its eight partitions](runs/toa_combiner_routed.png)

## Release 1.6: a full mask set of both grades

Release 1.6 is the block's next full mask set in both grades and the tall
derivative. Every layout is new, partitions included, built by a flow that
times as sign-off does, and metal revision 1 is folded into the base layers:
the tops have revision 1's function (sub-word reads, `CONFIG.REVISION`
reading 1) from the base RTL and the patches under `eco/`, as the derivative
already had. `rtl/`, `tb/` and `eco/` are unchanged.

- The flow's stages read their wires, then the constraints, then the wires
  again, so that the port budgets' reference register is picked on the
  stage's own tree and wires and every port load is timed. The flow's final
  hold agrees with sign-off's within 2.0 ps at every level and in both modes,
  and its binding setup within 1.1 ps on the 1.2 GHz top and 6.3 to 9.8 ps
  pessimistic elsewhere; the rows that differ by more than 10 ps are traced
  (r42).
- The top's spare flops keep their own clock tap, now fed from the delay run
  and balanced like a clock gate (r42).
- Each result port's register stands a few rows above its pin (4.5 um at
  most), the estimator buses keep the drivers that the flow places, and the
  top's hold stage pads a partition scan input only where it falls short of a
  15 ps margin, which none did (r43). The specification's port section gives
  every group's budget and margin.
- Every level was built again one placement site wider and passes sign-off's
  timing group, with no path group moving by more than its margin (r45).
- At 1.1 GHz the partition's estimator inputs get 560 ps, for the
  derivative's far rows, and the wide top places at a density of 0.60 (r44,
  r47).
- The derivative's spine is 44 um (48 um in release 1.5); 40 um did not
  route (r44).
- Release 1.4's ECO'd tops are not built at the head; `make
  released-layouts` rebuilds every earlier release from its own commit.

| Target | Required | 1.1 GHz | 1.2 GHz | Tall derivative (1.1 GHz) |
|---|---|---|---|---|
| Outline | die at most 108,500 um2 (wide tops); 110,000 um2 and 250 um wide (derivative) | 482.868 x 224.640 um, 108,471 um2 | 482.868 x 224.640 um, 108,471 um2 | 261.306 x 443.340 um, 115,847 um2: **open** (5.3% over); 261.3 um wide: **open** |
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | 0.909 ns; 0.833 ns | partition +39.0 ps, top +53.6 ps, flat +38.5 ps | partition +8.7 ps, top +14.1 ps, flat +14.1 ps | top +48.4 ps, flat +38.3 ps |
| Hold at FF and SS, both modes | met | partition +16.0 ps, top +14.2 ps, flat +14.2 ps | partition +14.1 ps, top +14.5 ps, flat +14.1 ps | top +10.3 ps, flat +10.3 ps |
| Perturbed build, one site wider | timing met, no group moving by more than its margin | partition -9.9 ps, top -1.1 ps | partition -0.4 ps, top +24.6 ps | -16.5 ps |
| Flow against sign-off | every difference over 10 ps traced | r42 | r42 | r42 |
| `clk_core` insertion delay at SS | published | 402.2 ps | 475.4 ps | 403.9 ps |
| Throughput, latency | 2,400 cycles; 13 edges | 2,374; 13 | 2,374; 13 | 2,374; 13 |
| SLVT share over all levels | at most 28% | 10.60% of 194,836 cells | 20.59% of 199,769 cells | 10.49% of 198,018 cells |
| Static drop per rail at SS, both levels, of 0.63 V | 3% | VSS 1.813% | VSS 1.934% | VSS 1.781% |
| Power at SS on the workload | none stated | top 350.37 mW | top 374.35 mW | top 351.20 mW |
| Result registers from their pins | at most 100 um | 4.5 um | 4.4 um | 3.2 um |
| Scan shift | every chain | 36 chains, 26,291 flops | 36 chains, 26,291 flops | 36 chains, 26,297 flops |
| DRC | no judged marker | sign-off's default draw passes; other windows **open** (r46) | the same | the same |
| Sign-off | SIGNOFF PASS, `--record` and `--release` | partition PASS with `--record` (working build) and `--release` (clean clone); top PASS with `--record` (working build), no clean release run: **open** | partition and top PASS with `--record` (clean clone), `--release` PASS (clean clone) | SIGNOFF OPEN with `--record` on the area goal alone (working build); `--release` (clean clone) fails on the area goal alone, 28 checks passed: **open** |

The figures come from the sign-off runs of r47: the 1.2 GHz levels from a
clean clone of commit 96d5976 (`--record`, then `--release` in the same
clone), the 1.1 GHz partition and the derivative from the working build's
`--record` runs on layouts that the clone repeats by MD5, and the 1.1 GHz
top from the working build's `--record` run after its ECO fix (commit
22458f0), which no clean clone ran. `make released-layouts` passed all 14
files of releases 1.3 to 1.5 in the same clone, `signoff lock` passed in the
working build, and CI (`.ci/run` on a clean clone with an empty home folder)
passed on 96d5976 in 921 s and on 9fdaa68 in 628 s; the commits after
9fdaa68 change only documents and records.

### Earlier releases

The flow at the head no longer gives the released layouts byte for byte, so
every release is rebuilt from the commit that it names. `make
released-layouts` adds a detached git worktree of each release's commit under
`build/released/` (release 1.3 at 949a0c2, 1.4 at 768acc3, 1.5 at f4d01c9),
each with an empty build folder of its own, and runs there the make targets
that built the release, one build at a time at eight threads, the count at
which the router repeats its result. Every final DEF and GDS is compared by
MD5 with its release's row in `scripts/released_layouts.md5`, and a changed,
missing or unlisted file fails the run. `make released-layouts-compare`
compares what the worktrees hold without building. A release 1.4 package of
revision 1 (`make handoff TOP_LEVEL=toa_combiner_eco1`) and the ECO'd tops'
sign-off configurations live at 768acc3.

| Release | What it added | Records |
|---|---|---|
| 1.0, 1.1 | the 1.1 GHz partition and top, signed off; hand-off package | r01 to r20 |
| 1.2 | the 1.2 GHz grade from the same flow | r21 to r29 |
| 1.3 | spare cells at both levels and a top clock tree built by script | r30 to r33 |
| 1.4 | metal revision 1 on release 1.3's routed tops (`toa_combiner_eco1`, `toa_combiner_1200_eco1`) | r34 to r37 |
| 1.5 | the tall derivative `toa_combiner_tall` on the released 1.1 GHz partitions | r38 to r41 |

## What is closed and what is open

Release 1.6 is closed at the 1.2 GHz grade's two levels and the 1.1 GHz
partition (SIGNOFF PASS with `--record`, and the release bars from a clean
clone), at the 1.1 GHz top with `--record` in the working build, and on the
derivative but for its outline: every check of its record run passed but the
area goal, and every project check but the width bound (r47). Every
perturbed build passed (r45).

Items that stay open:

- The derivative misses its outline: 261.306 x 443.340 um, 115,847 um2
  against the goal of 110,000 um2, and 261.3 um wide against 250 um
  (`signoff/pending`, rows `toa_combiner_tall:goals:die_area_um2` and
  `outline-width`). The spine is the only way up the die for the top's own
  logic, 44 um is the narrowest that routed, and 40 um left 15,347
  violations in detailed routing (r38, r44). Its sign-off therefore ends
  SIGNOFF OPEN, its `--release` run fails on the goal alone and `make
  check-outline` fails on the width (r47).
- DRC over every window stays in `signoff/pending` under its `tool:` row.
  Sign-off's default draw passed at every level of release 1.6, but the
  stand-in was not run on release 1.6's never-drawn windows (85 a partition,
  901 a wide top, 972 on the derivative), and the derivative's partition gate
  in `make drc-windows` still checks release 1.3's checksums (r46).
- The 1.1 GHz top has no `--release` run from a clean clone of the final
  commit: its ECO's slew margin (22458f0) came after the clean clone's
  commit, whose 1.1 GHz top failed sign-off's electrical check on one pin at
  the slew limit (r47).
- The hand-off packages. `make handoff` passed at 1.1 GHz from the working
  build's record run (views within 2.3 ps of the top's own timing, flat
  within 2.9 ps, 243 files). At 1.2 GHz (clean clone) and on the derivative
  (working build) the top's slow view misses its 5 ps bound on one AHB hold
  arc (-7.1 ps at `ahb_hreadyout`, -6.6 ps at `ahb_hready`): the 1.2 GHz
  package's manifest fails on the two missing view checks, and the
  derivative's lists them as failed. The cause was not traced (r47).
- The flow's timer and sign-off's pick the budgets' reference register
  differently, so the flow reads output ports and the fabric clock's ports up
  to 44 ps pessimistic, and it does not time the partitions' shift-only arcs
  (r42). Every difference over 10 ps is traced there; none is optimistic on a
  binding path.
- On routed wires the 1.2 GHz top's spare flops reach 11 ps past its latest
  register (r42, the specification's Clocks section).
- The 1.1 GHz wide top places at a density of 0.60, set after its route at
  0.65 did not converge; the 1.2 GHz top and the derivative keep 0.65 (r47).
- Top mutant 105 of the draw with seed 23 (bit 15 of the sequence number
  stuck) still counts as a survivor. No bench run reaches it, since it first
  differs after 32,768 measurements. `make prove` proves the sequence number
  at the top's result port by k-induction and refuses the mutant (r23).
- A used spare flop cannot be told from a free one by the spares check, and
  two strips of rows too narrow for a spare flop are not judged by it: the
  partition's 0.32 um strip beside its last macro and the top's 1.13 um west
  margin (r31, r34).
- Proofs for the top's gate-enable survivors use our own models of the clock
  gate cell and the SRAM, and five partition mutants set aside by sign-off's
  own rule have no proof of ours (r16, r17).
- The equivalence of RTL and netlist leaves 1,245 of 8,133 compare points of
  the partition, and 43 of 16,927 of the top, to 20,000 random cycles.
- Each SRAM counts about 3.1 mW (1.1 GHz) or 3.4 mW (1.2 GHz) from its
  typical view plus the 1.5 mW that the limits add, against the
  specification's assumption of 1.5 mW a macro (r15, r28).
- `make check-flat-timing-flow-estimate` and `make
  boundary-report-flow-estimate` keep the flow's own extraction for work
  before sign-off; their figures are estimates and are not quoted.

RTL freeze is declared at commit cbac839. The one RTL change since is the
reset synchronizer's bypass (r09). Revision 1's RTL, model and bench are the
patches under `eco/`, which release 1.6 builds into every top.

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, which is the project's sign-off and is required, the open tools
(OpenROAD, KLayout, Verilator, Yosys with SymbiYosys) and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

- `make ci` is the test command that CI runs (`.ci/run`): bench, coverage
  and mutants of the partition and of the top on revision 1's function, the
  cross-runs of the locked and revision 1's benches, the partition's flow
  through placement with its floorplan and scan targets, equivalence of that
  netlist with the RTL, the route gates' and the load-state proof's bad
  inputs, and the early sign-off of both levels.
- `make signoff` rebuilds the 1.1 GHz partition and top to GDS, runs the
  sign-off command on each, the top's drop report, and the project's own
  checks on the top; `SIGNOFF_ARGS=--release` (or `--record`) goes to each
  sign-off run. Every target below takes `GRADE=1200` for the 1.2 GHz grade,
  whose builds, sign-off runs and checks go to folders of their own
  (`build/toa_chain_1200`, `build/signoff/toa_combiner_1200`,
  `build/checks_1200`).
- `make signoff-tall` does the same for the tall derivative
  (`TOP_LEVEL=toa_combiner_tall`, 1.1 GHz only), with `make check-outline`
  among its checks.
- `make perturb` builds the grade's partition (core one site wider) and top
  (spine one site wider) and times each layout and its perturbed build by
  sign-off's timing group; `make perturb-tall` does it for the derivative.
  `scripts/compare_timing.py` sets two runs side by side by path group.
- `make released-layouts` rebuilds releases 1.3, 1.4 and 1.5 from their own
  commits and compares every final DEF and GDS with their checksums
  (Earlier releases, above).
- `make top-port-groups` gives each port group's worst setup and hold in both
  modes at SS and FF on sign-off's extraction, `make check-port-registers`
  bounds the result and AHB registers' distance to their pins, and `make
  top-congestion-map` draws the global route's demand over capacity.
  `scripts/flow_vs_signoff.py` sets the flow's final timing beside sign-off's.
- `make handoff` writes the hand-off package to `build/handoff/` (or
  `build/handoff_1200/`, `build/handoff_tall/`) from the built layouts and
  sign-off runs, with a manifest of every file, the commit, the grade and its
  clock, and `make handoff-flat` holds the partition's views to flat timing.
- `make drc-review` runs sign-off's DRC over further draws of windows and
  tabulates the windows that the draws covered (`make drc-coverage`). `make
  drc-windows` runs our stand-in, the flow's deck on clips that carry the
  SRAM LEF pins as sign-off's do, on the windows that no draw reached (r22,
  r32); `DRC_JOBS` sets its parallel runs.
- `make route abstract picture` builds the partition to GDS and writes its
  LEF and timing views, `make top` builds the top to GDS, and `make
  signoff-views` writes the partition's views for sign-off from sign-off's
  extraction once the partition's sign-off run exists.
- `make checks` runs the project's own checks and `make checks-cases` shows
  each of them failing on its bad input. `make prove` runs the formal proofs
  (load state, datapath gate, read pattern, sequence number) and `make
  prove-case` their bad inputs. `make eco-sources` writes revision 1's RTL,
  model and bench to `build/eco1/`, and `make eco-cross-runs` runs each
  revision's bench on the other's RTL.

The documents are in [doc/](doc/): the specification, the interface, the
memory map, the hand-off and integration notes and the design review.
