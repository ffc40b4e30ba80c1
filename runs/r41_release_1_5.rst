r41 Release 1.5: the tall derivative from a clean clone
=======================================================

Release 1.5 adds the tall derivative ``toa_combiner_tall`` (r38, r39). This
run rebuilds it and the released partition from a clean clone with an empty
build folder, signs both off, runs the project's checks on the derivative,
rebuilds the six released layouts and compares them with their checksums,
and packages the derivative for hand-off.

Clean clone
-----------

A clone of commit f4d01c9 (``git clone``, ``mkdir build``, eight threads,
no other sign-off run beside it) ran ``make signoff-tall`` in 2,184 s:

.. code-block:: text

   SIGNOFF PASS toa_chain: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL toa_combiner_tall (not signed off): 27 passed; failed: record; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff-tall rc=2 2184 s

The derivative's run failed on ``record`` alone, since ``runs/signoff.csv``
had no row of the level yet, and left its area goal open. The rows came from
the working build's ``--record`` run (r39) and were committed in
ecb8e2a; the same clone, pulled to that commit and nothing rebuilt,
ran the derivative's sign-off again, with the release bars (nothing
rebuilt, ten cores):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.1762e+05 (at most 1.1e+05)
   SIGNOFF FAIL toa_combiner_tall (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   rc=1 1870 s

Every check passed, the recorded figures compared equal, and the release
bars fail the open area goal, as they must. ``lock`` is not applicable in a
clone without the locked files beside it; ``signoff lock`` in the working
build gave LOCK PASS.

Every project check passed on the derivative but the outline check, which
fails on the width as listed:

.. code-block:: text

   four_state: PASS 0 unknown control outputs in 422 core and 152 fabric samples after minimum resets
   latency: PASS 13 edges from macro read to combined power on all 16 chain segments, read at C + 3
   vt_mix: PASS SLVT 10.90% of 200230 cells over all levels (at most 28%), not counted 27597 tap, 1801085 fill, 0 decap
   channels: PASS widest plain channel 8.100 um, u_chain_0 to u_chain_1 (at most 12 um), 6 channels, spine 47.976 um between columns of u_chain_1 and u_chain_3
   layers: PASS top signal wires on M1 to M7 (M1 to M7), 768565 segments in build/toa_combiner_tall/final.def
   drop_sum: PASS 1.736% on VSS over both levels at SS, of 0.63 V (at most 3%)
   flat_timing: PASS func SS: setup +24.2 ps, hold +39.8 ps, no negative slack
   flat_timing: PASS func FF: setup +233.4 ps, hold +14.6 ps, no negative slack
   flat_timing: PASS shift FF: setup +3472.5 ps, hold +14.8 ps, no negative slack
   scan_shift: PASS top, 36 chains, 26297 flops, lengths 653 to 1508
   memory_map: PASS 8 macros in toa_chain and 64 in toa_combiner, all fakeram7_256x32, match the map's 72 rows in 4 netlists
   check-spares: PASS ... toa_combiner_tall largest distance 20.674 um of 22 um (TIELOx1, sampling error at most 0.353 um)
   outline: FAIL die 265.302 x 443.340 um, 117618.989 um2 (at most 250 um wide); ... die wider than 250 um

The flat timing at TT and in ``shift`` at SS and TT, reset bypass,
utilization and the withdrawn-macro check passed as well (the clone's log).
The clone's final DEF and GDS of the derivative equal the working build's
(MD5 9e3e7dd96eb5128add6b6404bb3efea4 and 426a56a45d04dbeafa4865b0a9628780),
and its partition's are release 1.3's.

Released layouts
----------------

``make released-layouts`` in the same clone, after the sign-off, rebuilt the
partition, base top and ECO'd top of both grades at eight threads (four
cores) and compared them with the committed checksums:

.. code-block:: text

   build/toa_chain/final.def: OK
   build/toa_chain/final.gds: OK
   build/toa_combiner/final.def: OK
   build/toa_combiner/final.gds: OK
   build/toa_combiner_eco1/final.def: OK
   build/toa_combiner_eco1/final.gds: OK
   build/toa_chain_1200/final.def: OK
   build/toa_chain_1200/final.gds: OK
   build/toa_combiner_1200/final.def: OK
   build/toa_combiner_1200/final.gds: OK
   build/toa_combiner_1200_eco1/final.def: OK
   build/toa_combiner_1200_eco1/final.gds: OK
   released-layouts: PASS
   make released-layouts rc=0 1166 s

A clone of 114a6d2 gave the same twelve OKs (1,176 s), and one of daa7070,
the first commit with the derivative's flow, did too (908 s on four cores).
The commits after f4d01c9 change the flow only by removing the unused
partial placement blockage (64130db), whose code no level ran.

Hand-off
--------

``make handoff TOP_LEVEL=toa_combiner_tall`` and ``make handoff-flat
TOP_LEVEL=toa_combiner_tall`` in the working build (eight threads, eight
cores) wrote ``build/handoff_tall``:

.. code-block:: text

   views: PASS slow +1.9 ps (setup, scan_in[15]), typical +1.6 ps, fast -1.2 ps (setup, ahb_hrdata[6]), 1408 rows, bound 5 ps
   views: PASS shift slow +1.9 ps, shift typical +1.6 ps, shift fast -1.2 ps, 1414 rows, bound 5 ps
   flat: PASS func SS -3.3 ps (setup, u_chain_4/cir_ready), TT +2.3 ps (hold, u_chain_4/cir_ready), FF -2.0 ps (setup, u_chain_2/buf_full), 2272 rows, bound 5 ps
   ir_report: PASS 1.736% on VSS over both levels at SS
   manifest: PASS 243 files of the package and 73 logs and reports listed in build/handoff_tall/MANIFEST.tsv, commit ecb8e2a-dirty

The package read the sign-off run of the clean clone's ``make
signoff-tall`` (copied into the working build), whose verdict was FAIL on
``record`` alone; the record run of the same layout (r39) gave OPEN, and the
package was not written again. Its manifest names ecb8e2a as dirty, since
documents and records of this release were still uncommitted. The files are
those of revision 1's package without its change and mask lists, and the 101
partition files equal revision 1's package by SHA-256. The hand-off checks'
bad-input cases were not run for the derivative.
