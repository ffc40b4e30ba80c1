r47 Release 1.6: record and release runs
========================================

Release 1.6 rebuilds every level of both grades and the tall derivative with
the corrected flow (r42), the port paths held by the flow (r43), the 44 um
spine (r44) and, at 1.1 GHz, the partition's 560 ps estimator budget. This
record gives the sign-off runs, the clean clone and what did not get done.

Clean clone
-----------

A clone of commit 96d5976 (``git clone``, ``mkdir build``, eight threads)
built all five layouts and signed them off one top-level run at a time, with
``make released-layouts`` beside the 1.2 GHz run:

.. code-block:: text

   make kit eco-sources; make route abstract picture top (each grade); make top TOP_LEVEL=toa_combiner_tall
   make signoff SIGNOFF_ARGS=--record             1844 s
     SIGNOFF PASS toa_chain: 27 passed
     SIGNOFF FAIL toa_combiner (not signed off): 27 passed; failed: electrical
   make signoff GRADE=1200 SIGNOFF_ARGS=--record  1747 s
     SIGNOFF PASS toa_chain_1200: 27 passed
     SIGNOFF PASS toa_combiner_1200: 28 passed
   make released-layouts                          2194 s, 14 files OK, released-layouts: PASS
   make signoff-tall SIGNOFF_ARGS=--release       729 s
     SIGNOFF PASS toa_chain: 28 passed           (record compared equal)
     toa_combiner_tall: killed for memory, no verdict
   signoff run signoff/toa_combiner_tall.toml --release   (run again alone)
     fail die_area_um2: 1.1585e+05 (at most 1.1e+05)
     SIGNOFF FAIL toa_combiner_tall (not signed off): 28 passed; failed: goals  (record compared equal)
   signoff run signoff/toa_chain_1200.toml --release
     SIGNOFF PASS toa_chain_1200: 28 passed (record compared equal)
   signoff run signoff/toa_combiner_1200.toml --release
     SIGNOFF PASS toa_combiner_1200: 29 passed (record compared equal)

``make released-layouts`` had also passed all 14 files in the working
checkout (1,768 s). ``lock`` is not applicable in a clone without the locked files beside it;
``signoff lock`` in the working build gave LOCK PASS. Every project check of
``make signoff`` passed in both grades, and on the derivative every one but
the outline check (width, as listed) and the two that read its sign-off run
(drop sum and extraction), since that run was killed.

The clone's 1.2 GHz layouts differ from the working build's first 1.2 GHz
layouts: both grades synthesize the partition at 1.1 GHz, so the 560 ps
budget changed the 1.2 GHz partition's netlist too. The working build was
rebuilt and repeats the clone's 1.2 GHz layouts by MD5; the 1.2 GHz rows of
``runs/signoff.csv`` are the clone's ``--record`` runs (commit 25ae7f9). The
clone's 1.1 GHz partition and the derivative equal the working build's
layouts, whose record runs gave the committed rows (commit 55b22b3), and the
partition's release run compared them equal.

The 1.1 GHz top
---------------

The clone's 1.1 GHz top failed sign-off's electrical check on one pin:
``u_snapshot.shadow_coefficient[96]/SI`` at 0.32 ns, the slew limit, where the
flow's extraction read it just under and the ECO's slew rounds saw nothing
to repair. The ECO's repair of that top now also takes pins within 5% of the
limit (commit 22458f0); the other tops keep their repair and their layouts.
The repaired top was signed off in the working build:

.. code-block:: text

   signoff run signoff/toa_combiner.toml --record      (working build, layout 16afce1b...)
     SIGNOFF PASS toa_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup +53.6 ps at SS (u_detector.power_before[0] into u_fit), hold +14.2 ps at FF
   make checks: every check passed (flat timing func SS +38.5 / +39.3 ps, FF +255.6 / +14.2 ps)

That top has no release run from a clean clone of the final commit: the
clone had been made before the fix, and a second clone would not have fitted
the session beside the other top-level runs.

Before this, the 1.1 GHz top built on the new partition at the released
density of 0.65 did not route: after 21 iterations (45 minutes) detailed
routing still held some 30 violations, which a second run stopped after 12
iterations put in one spot, x 223 to 226 um and y 107 to 108 um, where the
spine meets the channel between the partition rows (shorts and spacing on
M3, M5 and M7). The global route had no overflow there, but the congestion
map put the spine's vertical layers at 93% beside that junction, in a
cluster of the detector's logic. Placed at 0.60 in a worktree of the same
commit, the top routed with no violation in three minutes and kept +39.2 ps
after the route stage's repair. The grade takes 0.60 for its wide top (commit
00c70ea); the 1.2 GHz top and the derivative keep 0.65.

Memory
------

Two top-level sign-off runs at once exceed this machine's 47 GB (r36). Twice
in this session a run was killed when a second one's timing overlapped it:
the working build's first record run of the repaired 1.1 GHz top, and the
clean clone's release run of the derivative. Both were run again alone. The derivative's record
run (SIGNOFF OPEN on the area goal alone, 28 checks passed) is from the
working build, on a layout equal to the clone's by MD5, and its release run
in the clone failed on the area goal alone, as it must while the goal is
open.

Layouts
-------

.. code-block:: text

   toa_chain           DEF bf3acab5a6532fc12b1268143dc77d0f  GDS 56c46f0fb1667c8eff5ec20ca6191e50
   toa_combiner        DEF 16afce1b2361623925d9a58a4f6461b4  GDS 5feb7f3c002af9a71f224611e1a02d6e  (working build, after 22458f0)
   toa_chain_1200      DEF afb48f038deb4cb92dd8c87d298050b6  GDS 743fc0e219a5a3b62106b493e594d680
   toa_combiner_1200   DEF 16b0b0e95f343100a164a163d6884673  GDS b1160e765b0e9ad6d5c138f299ebbf15
   toa_combiner_tall   DEF 60bfd174b6f8e7975caff1467e57c3c1  GDS 283f076537812c1209230078ca558de7

Hand-off
--------

``make handoff`` (which runs ``make handoff-flat`` too):

.. code-block:: text

   1.1 GHz, working build, from the top's record run and the partition's record run
     views: PASS slow +2.3 ps, typical +2.2 ps, fast +1.2 ps (setup, scan_in[32]), both modes, bound 5 ps
     flat: PASS func and shift, largest -2.9 ps (setup, u_chain_5/scan_out[0]), bound 5 ps
     manifest: PASS 243 files of the package
   1.2 GHz, clean clone, from the release runs
     views: FAIL slow, -7.1 ps (hold, ahb_hreadyout), bound 5 ps (both modes); typical -4.5 ps, fast -2.4 ps
     flat: PASS func and shift, largest -2.6 ps (setup, u_chain_0/pwr_data[30])
     manifest: FAIL 2 of 243 files missing
   derivative, working build, from its record run
     views: FAIL slow, -6.6 ps (hold, ahb_hready), bound 5 ps (both modes)
     flat: PASS func and shift, largest -3.7 ps (setup, u_chain_6/cir_ready)
     manifest: PASS 243 files listed, two view checks failed

The two misses are the top's own slow view against its own timing on one
AHB input or output hold arc each; the partition's views and the flat
comparison pass. Their cause was not traced in this session, and release
1.5's derivative package had passed the same check within 1.9 ps (r41).

Not done
--------

* A clean-clone ``--release`` run of the repaired 1.1 GHz top.
* The window DRC stand-in (r46).
* The hand-off packages' view misses above.
