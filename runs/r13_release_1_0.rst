r13 Release 1.0
================

The release was built on a clean clone of commit f4af08d, with an empty build
folder and a read-only copy of the locked limits beside the clone, eight
threads, in this order:

#. ``make signoff``: both levels from the RTL to GDS, the sign-off command on
   each level, the top's drop report and ``make -k checks``. 23 min 55 s.
#. ``signoff run signoff/toa_chain.toml --release``. 5 min 34 s.
#. ``signoff run signoff/toa_combiner.toml --release``. 13 min 43 s.
#. ``make handoff``. 1 min 15 s.

CI (``.ci/run`` on a clean clone of f4af08d, empty home folder) passed in
8 min 5 s.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS toa_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS toa_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release:
   SIGNOFF PASS toa_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS toa_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the partition's extra bench does not count. Its own
design bench caught 28 of 30 mutants and 19 of 20 in control logic
(survivors 8, 12 and 105), and covered 100% of lines and 94.4% of branches.
The top's bench caught 28 of 30 and 19 of 20 (survivors 7, 29 and 97, r11).
The ``record`` check compared every recorded figure with ``runs/signoff.csv``
of r08 and passed. The final DEFs of both levels are byte for byte those of
r08 (commit 3d2ff04).

Project checks
--------------

.. code-block:: text

   four_state: PASS 0 unknown control outputs in 422 core and 152 fabric samples after minimum resets
   reset_bypass: PASS in test mode cir_ready follows the core pin at the first core edge on all 8 chains, and ahb_hreadyout follows the fabric pin before any fabric edge
   latency: PASS 13 edges from macro read to combined power on all 16 chain segments, read at C + 3
   vt_mix: PASS SLVT 10.90% of 192928 cells over all levels (at most 28%), not counted 27242 tap, 1511379 fill, 0 decap
   utilization: PASS partition 0.519 at floorplan (planned 0.52, within 0.01): cells 2773.3 um2, macros 2809.0 um2, core 10757.9 um2, 0 tap, fill or decap not counted
   channels: PASS widest plain channel 11.880 um, u_chain_0 to u_chain_4 (at most 12 um), 8 channels, spine 38.472 um between columns of u_chain_1 and u_chain_2
   layers: PASS partition signal wires on M1 to M6 (M1 to M6), 424122 segments in build/toa_chain/final.def
   layers: PASS top signal wires on M1 to M7 (M1 to M7), 691020 segments in build/toa_combiner/final.def
   drop_sum: PASS 1.515% on worst over both levels (at most 3%)
   flat_timing: PASS func: no negative slack in setup slow 24.8, hold slow 41.1, setup fast 245.7, hold fast 14.9 ps
   flat_timing: PASS shift: no negative slack in setup slow 3389.2, hold slow 41.1, setup fast 3497.6, hold fast 14.9 ps
   scan_shift: PASS partition, 4 chains, 2578 flops, lengths 644 to 645
   scan_shift: PASS top, 36 chains, 25982 flops, lengths 645 to 1508
   memory_map: PASS 8 macros in toa_chain and 64 in toa_combiner, all fakeram7_256x32, match the map's 72 rows in 4 netlists

``make checks`` also ran the withdrawn-macro check on the synthesized and
final netlists of both levels, which passed.

Hand-off package
----------------

``make handoff`` wrote 232 files and 35 logs and reports, each listed in
``build/handoff/MANIFEST.tsv`` with its size, checksum, maker, source and
commit f4af08dad40c906a2edb03e28469e85b793f857f, and exited 0. No view was
missing.

.. code-block:: text

   signoff_inputs: PASS 0 inputs of 2 sign-off runs differ from the files that the package reads
   check_withdrawn_macro: build/handoff/toa_combiner/netlist/toa_combiner.pg.v has no 256x64 instance
   memory_map: PASS 8 macros in toa_chain and 64 in toa_combiner, all fakeram7_256x32, match the map's 72 rows in 8 netlists
   views: PASS slow, largest difference -1.6 ps (setup, ahb_hrdata[1]) over 1408 rows, bound 5 ps
   views: PASS typical, largest difference +1.2 ps (setup, scan_in[4]) over 1408 rows, bound 5 ps
   views: PASS fast, largest difference -1.3 ps (setup, ahb_hrdata[1]) over 1408 rows, bound 5 ps
   ir_report: PASS 1.490% on VSS over both levels
   flat: FAIL func SS, largest difference -27.9 ps (setup, u_chain_6/cir_ready) over 2272 rows, bound 5 ps; 388 over the bound, 0 rows in one table only
   flat: FAIL func FF, largest difference -14.7 ps (hold, u_chain_4/cir_ready) over 2272 rows, bound 5 ps; 557 over the bound, 0 rows in one table only
   flat: FAIL shift SS, largest difference +278.4 ps (setup, u_chain_3/rst_core_n) over 2272 rows, bound 5 ps; 404 over the bound, 0 rows in one table only

The withdrawn-macro check passed on all four netlists of the package (with
and without supplies). The drop figures here are shares of sign-off's 0.70 V
supply, as in the sign-off reports.

Open
----

``make handoff-flat`` fails, as in r12, and stands in ``signoff/pending``:
with sign-off's extraction the partitions' views read -10.6 to +9.0 ps from
flat timing between registers and -27.9 to +13.7 ps on port paths at
``func`` SS, against its bound of 5 ps. In ``shift`` it also reads
``rst_core_n`` up to 278 ps optimistic, since the partition's views are of
``func`` alone and cannot show its test-mode reset path. Nothing else that
was run failed.
