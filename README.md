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

![Routed 1.1 GHz top of release 1.7 with its eight partitions](runs/toa_combiner_routed.png)

## Release 1.7: three repairs on a new mask set

Release 1.7 repairs two faults of the RTL and one of the constraints, and
lays out every level of both grades and the tall derivative again with
release 1.6's flow (r48).

- AHB slave: a transfer that a bus samples in the first cycle of the release
  ERROR after a fabric reset (edge Q + 3), which it can only while another
  slave's data phase holds `ahb_hready` high, is handled as at any other
  edge, and IDLE and BUSY there get the zero-wait OKAY.
- Snapshot: `STATUS.COMMIT_SEQ` takes the request's number from a register
  loaded as the request rises and held through a core reset, so a core reset
  that withdraws a request leaves the number stable while the fabric can
  still sample it.
- Constraints: the SRAM's setup and hold checks are derated by 10% at every
  corner, as the specification states, and not only its delays. On the new
  partitions this costs the worst path into a macro 5.0 ps; neither
  partition's worst path ends at a macro.
- Revision 1's model and bench follow the repairs, with a shared bus and two
  new steps that fail on the RTL before the repairs and pass after it.
- The 1.1 GHz wide top places at a density of 0.50, and its ECO takes no slew
  margin and pads no hold end that meets the margin: at 0.60 and 0.55 the
  spine's south half, where the three copies of the calibration lie, did not
  route through the ECO.

On release 1.7's layouts, after r48 (r49): a clean clone of commit 9b29ac5
with an empty build folder rebuilt every level byte for byte (MD5 of every
final DEF and GDS) and its `--release` runs gave SIGNOFF PASS at both
grades' partitions and tops, with every figure equal to the working build's;
the derivative's failed on the area goal alone, as in r48. The hand-off
packages of both grades and the derivative pass their view, flat and
manifest checks. The DRC stand-in passed every window of the 1.1 GHz
partition and top, of the 1.2 GHz partition and of the derivative's top that
sign-off's draw did not reach. The specification's port path table and the spare
flops' arrivals now give release 1.7's figures.

| Target | Required | 1.1 GHz | 1.2 GHz | Tall derivative (1.1 GHz) |
|---|---|---|---|---|
| Outline | die at most 108,500 um2 (wide tops); 110,000 um2 and 250 um wide (derivative) | 482.868 x 224.640 um, 108,471 um2 | 482.868 x 224.640 um, 108,471 um2 | 261.306 x 443.340 um, 115,847 um2: **open** (5.3% over); 261.3 um wide: **open** |
| Setup at SS 0.63 V 100 C, 5% OCV, 3% uncertainty | 0.909 ns; 0.833 ns | partition +30.8 ps, top +85.8 ps, flat +30.8 ps | partition +20.4 ps, top +60.0 ps, flat +32.4 ps | top +33.6 ps, flat +30.8 ps |
| Hold at FF and SS, both modes | met | partition +17.1 ps, top +4.7 ps, flat +4.7 ps | partition +14.5 ps, top +5.6 ps, flat +5.5 ps | top +15.1 ps, flat +15.1 ps |
| `clk_core` insertion delay at SS | published | 405.7 ps | 468.7 ps | 402.3 ps |
| Throughput, latency | 2,400 cycles; 13 edges | 2,374; 13 | 2,374; 13 | 2,374; 13 |
| SLVT share over all levels | at most 28% | 9.70% of 198,755 cells | 17.67% of 198,766 cells | 9.81% of 202,055 cells |
| Static drop per rail at SS, both levels, of 0.63 V | 3% | VSS 1.811% | VSS 1.937% | VSS 1.778% |
| Power at SS on the workload | none stated | top 349.69 mW | top 374.65 mW | top 351.01 mW |
| Result registers from their pins | at most 100 um | 4.3 um | 4.3 um | 3.5 um |
| Scan shift | every chain | 36 chains, 26,307 flops | 36 chains, 26,307 flops | 36 chains, 26,313 flops |
| DRC | no judged marker | sign-off's default draw passes; the stand-in passes every other window of both levels | sign-off's default draw passes; the stand-in passes every other partition window; top's other windows **open** | sign-off's default draw passes; the stand-in passes every other window of the top; its partition is the 1.1 GHz one |
| Sign-off | SIGNOFF PASS, `--record` and `--release` | partition and top PASS with `--record` and with `--release`, `--release` again in a clean clone | partition and top PASS with `--record` and with `--release`, `--release` again in a clean clone | SIGNOFF OPEN with `--record` on the area goal alone; `--release` fails on the area goal alone, 29 checks passed |

The figures come from r48's sign-off runs in the working build, on the
layouts that commit 5d2cd49 builds: every level from the sources of commit
aaeba41, and the 1.1 GHz top with the flow settings of commit c8076ac, which
leave every other level as it was. Flat figures are the project's flat timing
check over all corners and modes. CI (`.ci/run` on a clean clone with an empty home folder) passed on
9d02213 in 1,224 s, beside the DRC stand-in; the commits after it change documents and records only.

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
compares what the worktrees hold without building. Release 1.6 is rebuilt by
`make signoff` (each grade) and `make signoff-tall` at its commit d52e5a4;
`make released-layouts` does not yet hold its checksums. A release 1.4
package of revision 1 (`make handoff TOP_LEVEL=toa_combiner_eco1`) and the
ECO'd tops' sign-off configurations, with the ECO scripts under `eco/` that
the new layouts no longer need, run at 768acc3.

| Release | What it added | Records |
|---|---|---|
| 1.0, 1.1 | the 1.1 GHz partition and top, signed off; hand-off package | r01 to r20 |
| 1.2 | the 1.2 GHz grade from the same flow | r21 to r29 |
| 1.3 | spare cells at both levels and a top clock tree built by script | r30 to r33 |
| 1.4 | metal revision 1 on release 1.3's routed tops (`toa_combiner_eco1`, `toa_combiner_1200_eco1`) | r34 to r37 |
| 1.5 | the tall derivative `toa_combiner_tall` on the released 1.1 GHz partitions | r38 to r41 |
| 1.6 | a full mask set of both grades with revision 1 in the base layers, a flow that times as sign-off does, port paths held by the floorplan, the perturbation gate, a 44 um derivative spine | r42 to r47 |

## What is closed and what is open

Release 1.7 is closed at both grades' partitions and tops: SIGNOFF PASS
with `--record` and with `--release` at each, and every project check
passing (r48). The derivative is closed but for its outline: its record run
passed every check but the area goal, its `--release` run fails on the goal alone with 29 checks passed, and
every project check passed but the width bound. `signoff lock` passes.

Items that stay open:

- The derivative misses its outline: 261.306 x 443.340 um, 115,847 um2
  against the goal of 110,000 um2, and 261.3 um wide against 250 um
  (`signoff/pending`, rows `toa_combiner_tall:goals:die_area_um2` and
  `outline-width`). The spine is the only way up the die for the top's own
  logic, 44 um is the narrowest that routed, and 40 um left 15,347
  violations in detailed routing (r38, r44). Its sign-off therefore ends
  SIGNOFF OPEN, its `--release` run fails on the goal alone and `make
  check-outline` fails on the width (r48).
- DRC over every window stays in `signoff/pending` under its `tool:` row,
  since sign-off checks 36 windows or a fifth of a larger die. Sign-off's
  default draw passed at every level of release 1.7 (36 of 121 windows of
  each partition, 226 of 1,127 of each wide top, 243 of 1,215 of the
  derivative, r48). The stand-in (`make drc-windows`) passed every other
  window of the 1.1 GHz partition and top, of the 1.2 GHz partition and of
  the derivative's top, whose partition is the 1.1 GHz one (r49). Unjudged:
  the 1.2 GHz top's 901 never-drawn windows (stopped after 155, no verdict).
  Release 1.6's never-drawn windows were never run.
- The perturbed builds of r45 (`make perturb`, `make perturb-tall`) were not
  run on release 1.7.
- The flow's timer and sign-off's pick the budgets' reference register
  differently, so the flow reads output ports and the fabric clock's ports up
  to 44 ps pessimistic, and it does not time the partitions' shift-only arcs
  (r42, r49). On release 1.7 it reads the tops' worst hold, at the reset
  ports in `shift` at FF, 3.5 ps (1.1 GHz) and 4.3 ps (1.2 GHz) optimistic:
  sign-off's fast extraction puts both the synchronizer's clock and the
  budget's reference register later, by amounts that do not cancel (r49).
- On the derivative six spare flops (groups 8 to 13, in the spine's south
  half) are clocked 70 to 89 ps after the latest register at SS, behind one
  branch net of the spare tree with 394 um of routed wire; the other spares
  lie within 5.7 ps of the registers' spread. They carry no functional path
  and sign-off's shift hold passed over them; a metal change that uses one
  must time it at its own arrival (r49, specification Clocks).
- The 1.1 GHz wide top's spine is the block's tightest routing: at 0.55 to
  0.65 its south half did not route through the ECO (r47, r48), so a change
  of that top's logic needs its layout judged at the ECO, not at placement.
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
- The equivalence of RTL and netlist leaves about 1,245 of 8,133 compare
  points of the partition, and 41 to 43 of some 16,970 of a top, to 20,000
  random cycles.
- Each SRAM counts about 3.1 mW (1.1 GHz) or 3.4 mW (1.2 GHz) from its
  typical view plus the 1.5 mW that the limits add, against the
  specification's assumption of 1.5 mW a macro (r15, r28).
- `CONFIG.REVISION` still reads 1 on release 1.7, so software cannot tell it
  from release 1.6 by the register.
- `make check-flat-timing-flow-estimate` and `make
  boundary-report-flow-estimate` keep the flow's own extraction for work
  before sign-off; their figures are estimates and are not quoted.

RTL freeze is declared at commit cbac839. The RTL changes since are the reset
synchronizer's bypass (r09) and release 1.7's two repairs (r48). Revision 1's
RTL, model and bench are the patches under `eco/`, which every top builds in.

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
