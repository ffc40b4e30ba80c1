r29 Release 1.2
===============

Each grade was built from a clean clone with an empty build folder at eight
threads (``/var/cache`` folders of their own, the two grades side by side):
the 1.1 GHz grade on commit b428560 and the 1.2 GHz grade on commit ca4c4c6.
Between the two commits only ``runs/`` and the documents changed, so the
1.1 GHz build stands for ca4c4c6 as well. Each clone ran ``make signoff
GRADE=...``, then ``signoff run --release`` and ``--record`` on each level
(two runs side by side), ``make handoff`` and ``make handoff-flat``.

.. list-table:: 1.1 GHz grade, commit b428560
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS at both levels (29 and 30 checks, the record compared),
       every project check PASS
     - 32 min 29 s
   * - ``toa_chain``, ``--record`` and ``--release``
     - SIGNOFF PASS (28 and 29 checks); the record came out unchanged
     - 7 min
   * - ``toa_combiner``, ``--record`` and ``--release``
     - SIGNOFF PASS (29 and 30 checks, levels included); record unchanged
     - 47 min, beside the other grade's build
   * - ``make handoff``, ``make handoff-flat``
     - 241 files and a manifest naming b428560 and the grade's clock, exit 0;
       flat PASS in both modes at SS, TT and FF
     - 2 min

The final DEFs are those of release 1.1 byte for byte (partition
``306a0d91...``, top ``b3fbfe9a...``, MD5). The partition's GDS
(``de7eee52...``) differs from release 1.1's only by the header timestamps
that the merge no longer writes.

.. list-table:: 1.2 GHz grade, commit ca4c4c6
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff GRADE=1200``
     - SIGNOFF PASS at both levels (29 and 30 checks, the record compared),
       every project check PASS
     - 43 min 25 s
   * - ``toa_chain_1200``, ``--record`` and ``--release``
     - SIGNOFF PASS (28 and 29 checks); the record came out unchanged
     - 10 min
   * - ``toa_combiner_1200``, ``--record`` and ``--release``
     - SIGNOFF PASS (29 and 30 checks, levels included); record unchanged
     - 41 min, beside DRC runs of the working build
   * - ``make handoff GRADE=1200``, ``make handoff-flat GRADE=1200``
     - 241 files and a manifest naming ca4c4c6 and the grade's clock, exit 0;
       flat PASS in both modes at SS, TT and FF, largest difference -4.1 ps
     - 1.5 min

The final DEFs equal those of the working build that made the grade's record
(partition ``2de198c0...``, top ``8a7a6b60...``).

.. code-block:: text

   flat_timing: PASS func SS: setup +19.3 ps, hold +40.2 ps, no negative slack
   flat_timing: PASS func FF: setup +175.7 ps, hold +14.8 ps, no negative slack
   flat_timing: PASS shift FF: setup +3462.2 ps, hold +14.8 ps, no negative slack
   drop_sum: PASS 1.930% on VSS over both levels at SS, of 0.63 V (at most 3%)
   vt_mix: PASS SLVT 18.65% of 197413 cells over all levels (at most 28%)
   channels: PASS widest plain channel 11.880 um, u_chain_0 to u_chain_4 (at most 12 um)
   latency: PASS 13 edges from macro read to combined power on all 16 chain segments
   scan_shift: PASS top, 36 chains, 25982 flops, lengths 645 to 1508

CI (``.ci/run`` on a clean clone with an empty home folder) is recorded in
the README for the landing commit.
