r20 Release 1.1
===============

The release build ran on a clean clone of commit 14537b4 with an empty build
folder, eight threads, beside the DRC draws of run r14. The layouts came out
byte for byte those of release 1.0 (final DEFs of the partition
``306a0d91...`` and of the top ``b3fbfe9a...``, MD5), so the DRC draws of r14,
run on the build folder's GDS of the same DEFs, are of this layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS at both levels (29 and 30 checks, the record check
       compared), ``make checks`` all PASS
     - 31 min 3 s
   * - ``signoff run signoff/toa_chain.toml --record``
     - SIGNOFF PASS, 28 passed, 13 figures written
     - 10 min
   * - ``signoff run signoff/toa_chain.toml --release``
     - SIGNOFF PASS, 29 passed
     - 10 min
   * - ``signoff run signoff/toa_combiner.toml --record``
     - SIGNOFF PASS, 29 passed, levels included, 14 figures written
     - 22 min
   * - ``signoff run signoff/toa_combiner.toml --release``
     - SIGNOFF PASS, 30 passed
     - 22 min
   * - ``make handoff``
     - 232 files and a manifest naming 14537b4, exit 0
     - 1.5 min
   * - ``make handoff-flat``
     - PASS in both modes at SS, TT and FF
     - 1 s (tables of ``make handoff``)

The first attempt ran the top's ``--record`` and ``--release`` runs side by
side with two top DRC draws. The machine ran out of memory and both runs were
killed after 24 minutes (exit 137). They were run again one after the other
with ``-j 8``, and the figures above are from those runs. The clone's ``runs/signoff.csv``
after both ``--record`` runs equals the committed one.

Figures
-------

.. code-block:: text

   toa_chain:    setup_slack_ns=0.032474 hold_slack_ns=0.014001 power_mw=42.431 die_area_um2=11211 bench_measurement_cycles=2374
   toa_combiner: setup_slack_ns=0.070287 hold_slack_ns=0.014691 power_mw=347.82 die_area_um2=1.0847e+05 bench_measurement_cycles=2374
   drop_sum: PASS 1.804% on VSS over both levels at SS, of 0.63 V (at most 3%)
   flat_timing: PASS func: no negative slack in setup slow 24.8, hold slow 41.1, setup fast 245.7, hold fast 14.9 ps
   flat: PASS func SS, largest difference -2.6 ps (setup, u_chain_4/pwr_data[31]) over 2272 rows, bound 5 ps
   flat: PASS shift SS, largest difference -2.6 ps (setup, u_chain_4/pwr_data[31]) over 2272 rows, bound 5 ps
   views: PASS slow, largest difference -1.6 ps (setup, ahb_hrdata[1]) over 1408 rows, bound 5 ps
   scan_shift: PASS top, 36 chains, 25982 flops, lengths 645 to 1508

The hand-off's flat reading on sign-off's extraction and reference gives
+32.0 ps of functional setup at SS and +14.0 ps of hold at FF. The project's
flat-timing check, on the flow's extraction, gives +24.8 and +14.9 ps.

What was not run
----------------

- CI was run on the landing commit, not on 14537b4 itself; the commits after
  14537b4 change only documents and records.
