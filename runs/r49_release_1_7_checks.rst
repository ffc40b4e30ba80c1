r49 Release 1.7: hand-off, port paths, spare arrivals, DRC windows, clean clone
================================================================================

The checks that r48 left unrun on release 1.7's layouts, run on those same
layouts (final DEF MD5 ``toa_chain`` a51996ef, ``toa_chain_1200`` a61e5e18,
``toa_combiner`` ceb95819, ``toa_combiner_1200`` d7103d62,
``toa_combiner_tall`` 982c54f3) in the working build, from the ``--release``
sign-off runs of r48, and a release run from a clean clone. The sources are
those of r48; commits 9b29ac5 and df93a6f change a document and the DRC
stand-in's make rules only.

Hand-off packages
-----------------

``make handoff`` (which runs ``make handoff-flat`` too) at each grade and with
``TOP_LEVEL=toa_combiner_tall``, nice'd beside the DRC stand-in and the clean
clone's run, about ten minutes each:

.. code-block:: text

   1.1 GHz, from the release runs of toa_chain and toa_combiner
     views: PASS in both modes at SS, TT and FF, largest +1.1 ps (setup, res_ready), bound 5 ps
     flat:  PASS func and shift at every corner, largest -3.4 ps (setup, u_chain_1/scan_out[3])
     manifest: PASS 243 files and 73 logs and reports, commit df93a6f, speed grade 1100
   1.2 GHz, from the release runs of toa_chain_1200 and toa_combiner_1200
     views: PASS, largest -1.1 ps (setup, ahb_hrdata[11])
     flat:  PASS, largest -4.1 ps (setup, u_chain_7/pwr_data[23])
     manifest: PASS 243 files, commit df93a6f, speed grade 1200
   derivative, from the release runs of toa_chain and toa_combiner_tall
     views: PASS, largest +1.4 ps (setup, rst_core_n, shift, SS)
     flat:  PASS, largest -3.6 ps (setup, u_chain_0/scan_out[3])
     manifest: PASS 243 files, commit df93a6f, speed grade 1100

The 1.1 GHz package's files were first written with the DRC make rules
modified in the checkout (manifest ``9b29ac5-dirty``); those rules feed no
file of the package, and after their commit the manifest was written again
with no input changed. The derivative's top run is its ``--release`` run,
which failed on the area goal alone. Release 1.6's view misses at slow on
one AHB hold arc (r47: -7.1 ps at 1.2 GHz, -6.6 ps on the derivative) do not
recur on release 1.7's layouts; their cause was not traced.

Port paths
----------

``make top-port-groups`` on each top (the flow's timer on sign-off's
extraction with the partition's sign-off views). The functional figures are
in the specification's Port paths table. In ``shift`` every group keeps its
functional hold figure and setup keeps at least 3,238.7 ps (1.1 GHz AHB
outputs at SS).

Flow against sign-off
---------------------

``scripts/flow_vs_signoff.py`` on each level: the finish stage's group
reports beside the release run's, in ps, flow minus sign-off, rows over
10 ps marked.

.. code-block:: text

   toa_chain          func SS setup -5.9, hold +0.3; FF setup -15.2 **, hold +0.3
                      shift SS setup -11.1 **, hold +0.3; FF setup -4.6, hold +0.3
   toa_chain_1200     func SS setup -8.0, hold +0.5; FF setup -8.4, hold +0.4
                      shift SS setup -8.9, hold +0.5; FF setup -3.2, hold +0.4
   toa_combiner       func SS setup clk_core -4.7, clk_fabric -39.6 **, path delay -11.6 **
                              hold clk_core -5.9, clk_fabric +0.2
                           FF setup clk_core +16.5 **, clk_fabric -18.3 **, path delay -5.0
                              hold clk_core +0.0, clk_fabric +0.1
                      shift SS setup clk_core +279.8 **, clk_fabric -40.1 **; hold -5.9, +0.2
                           FF setup clk_core +154.5 **, clk_fabric -21.0 **; hold clk_core +3.5, clk_fabric +0.1
   toa_combiner_1200  func SS setup clk_core -7.9, clk_fabric -42.8 **, path delay -15.0 **
                              hold clk_core +1.0, clk_fabric -0.0
                           FF setup clk_core -1.7, clk_fabric -19.5 **, path delay -5.8; hold +0.5, +0.5
                      shift SS setup clk_core +249.5 **, clk_fabric -44.3 **; hold +1.0, clk_fabric +5.4
                           FF setup clk_core +137.8 **, clk_fabric -25.1 **; hold +0.5, clk_fabric +4.3
   toa_combiner_tall  func SS setup clk_core -11.6 **, clk_fabric -39.8 **, path delay -11.5 **
                              hold +1.1, +0.1
                           FF setup clk_core +14.5 **, clk_fabric -18.5 **, path delay -4.4; hold +0.5, +0.4
                      shift SS setup clk_core +332.9 **, clk_fabric -43.5 **; hold +1.1, +0.1
                           FF setup clk_core +165.7 **, clk_fabric -23.3 **; hold +0.5, +0.4

The marked rows are of the kinds that r42 traced on release 1.6: output and
fabric-clock ports, whose budgets' reference register the two timers pick
differently; the partitions' shift-only arcs, which the flow does not time
(shift setup at the tops); and the crossings' path delays. The binding
functional setup (``clk_core`` at SS) reads 4.7 to 11.6 ps pessimistic in
the flow.

New against r42: the tops' worst hold, at the reset ports in ``shift`` at FF,
reads optimistic in the flow, by 3.5 ps at 1.1 GHz (``rst_core_n``, flow
+8.2, sign-off +4.7) and 4.3 ps at 1.2 GHz (``rst_fabric_n``, +9.9 against
+5.6), and the 1.1 GHz top's ``func`` SS hold reads 5.9 ps pessimistic. Read
from both reports: sign-off's fast extraction puts the synchronizer's clock
6.7 ps (1.1 GHz) and 8.3 ps (1.2 GHz) later than the flow's, and the budget's
reference register, a different register, 6.1 and 4.9 ps later, so the two
do not cancel. Both holds stay met at sign-off, which judges them.

Spare flop arrivals
-------------------

The flow's timer on each top's finish database with sign-off's SS
extraction and the functional constraints (a probe, its script not
committed), every ``clk_core`` register pin of the top's own logic against
the spare flops':

.. code-block:: text

   toa_combiner       registers 3,869, mean 435.8, 426.8 to 441.9 ps; spares 50, mean 447.1, 435.3 to 463.6 ps
   toa_combiner_1200  registers 3,869, mean 502.4, 487.8 to 509.5 ps; spares 50, mean 486.2, 472.9 to 504.6 ps
   toa_combiner_tall  registers 3,869, mean 432.3, 419.0 to 442.8 ps; spares 56, mean 436.6, 416.9 to 531.9 ps

On the derivative, spares ``spare_008`` to ``spare_013`` arrive at 512.9 to
531.9 ps, 70 to 89 ps after the latest register; the other 50 lie within
5.7 ps of the registers' spread. Traced up their clock path: their leaf
buffers hang on one branch net of the spare tree,
``clknet_3_3__f_clk_core_tap_spares_out`` (a BUFx12f driving five leaf
buffers in the spine's south half), which has 394 um of routed wire; it
takes the branch from 380.9 ps at its driver to 510.8 and 530.7 ps at the
leaf buffers' outputs. At the tree stage, on placement estimates, the
derivative's spares spanned 426.7 to 433.8 ps (the flow's log), so the
spread comes with the routed wire of that net. The spares carry no
functional path and sign-off's shift hold passed over them. The layout was
not changed; the specification and the integration notes now give these
arrivals, and say that a metal change using a spare flop must time it at its
own arrival. On the 1.1 GHz top the latest spare comes 21.7 ps after the
latest register.

DRC windows
-----------

Sign-off's DRC at signoff 1.6d still checks a die of over 36 windows of
10 um on 36 of them or a fifth, so its ``tool:`` row was tried again by
reading its help and stays. The stand-in (``make drc-windows``) ran on
release 1.7's layouts with sign-off's release runs of r48 as the only draws:
first the windows that the default draw reached (all of them in a
partition, every third at a top), where it must agree with sign-off, then
every window that no draw reached. At ``DRC_JOBS`` 7 (1.1 GHz) and 3 or 4
(1.2 GHz), beside the clean clone's run:

.. code-block:: text

   1.1 GHz   toa_chain      36 drawn windows PASS, 85 never-drawn windows PASS
             toa_combiner   76 drawn windows PASS, 901 never-drawn windows PASS (about three hours)
   1.2 GHz   toa_chain_1200 36 drawn windows PASS, 85 never-drawn windows PASS
             toa_combiner_1200  76 drawn windows PASS; 901 never-drawn windows stopped after 155, no verdict
   derivative partition gate: toa_chain is the partition whose windows passed at its own level
             toa_combiner_tall  81 drawn windows PASS, 972 never-drawn windows PASS (13 stock rules,
                                DRC_JOBS 14, about 80 minutes, 256 with the latch-up rule on a second clip)

Each PASS is 0 markers outside the stock rules of the level's two sign-off
runs (14 rules at 1.1 GHz, 15 at 1.2 GHz, 13 on the derivative); markers among the SRAM pins' own
shapes are left out as r32 describes. The 1.2 GHz run was stopped once after
its partition to give the 1.1 GHz top the cores, and started again with the
partition's windows taken from its cache; it was stopped a second time, 155
windows into its top's never-drawn windows, to give the derivative the
cores. Its verdict on those windows is not given.

Once both partition runs pass, ``make drc-windows`` at 1.1 GHz now writes the
checksums of the partition's DEF and GDS beside its reports
(``build/drc_draws/stand_in/toa_chain_passed.md5``), and the derivative's run
requires its partition to carry them; release 1.7's derivative places that
same partition, where the gate had asked for release 1.3's. The 1.1 GHz
run above started before that rule was committed, so a second run, which
took every window from its cache in 90 s, wrote the checksums (a51996ef for
the DEF, f7c49132 for the GDS).
``make drc-windows-tall-case`` still refuses a partition of another
checksum.

Clean clone
-----------

A clone of commit 9b29ac5 (the landed release 1.7 plus a document change)
with an empty build folder, eight threads, one top-level sign-off at a
time, beside the DRC stand-in and the hand-off runs of this record:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release                            3,781 s, rc 0
     SIGNOFF PASS toa_chain: 28 passed
     SIGNOFF PASS toa_combiner: 29 passed
     make checks: every check passed
   make signoff GRADE=1200 SIGNOFF_ARGS=--release                 4,315 s, rc 0
     SIGNOFF PASS toa_chain_1200: 28 passed
     SIGNOFF PASS toa_combiner_1200: 29 passed
     make checks: every check passed
   make signoff-tall SIGNOFF_ARGS=--release                       4,736 s, rc 2
     SIGNOFF PASS toa_chain: 28 passed (its sign-off run again)
     fail die_area_um2: 1.1585e+05 (at most 1.1e+05)
     SIGNOFF FAIL toa_combiner_tall (not signed off): 28 passed; failed: goals
     make checks check-outline: every check passed but outline (261.306 um wide, at most 250)

Each run reported the lock check not applicable, since the clone stands
outside the folder beside which the locked limits are found, so it counts
one check fewer than r48's release runs; ``signoff lock`` in the working
checkout gave LOCK PASS. Every final DEF and GDS of the clone
equals the working build's by MD5, and every figure of each release run's
report equals that of r48's release run but the simulator's run time.
