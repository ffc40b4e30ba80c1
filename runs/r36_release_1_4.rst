r36 Release 1.4
===============

Each grade was built from a clean clone of commit 768acc3 with an empty
build folder and ``THREADS=8``, the two clones side by side, with no DRC run
beside them. Commits after 768acc3 change only the README, ``doc/``,
``runs/`` and ``signoff/pending``.

make signoff
------------

``make signoff`` built the partition, the base top and the ECO'd top of each
grade and ran the sign-off command on each, ``make check-eco-base`` and the
project checks on the ECO'd top:

.. code-block:: text

   make signoff GRADE=1100 3161.01 s, rc=2
   SIGNOFF PASS toa_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-eco-base: PASS build/toa_chain/final.def is release 1.3's (f433425befdbfd204622d541ed5b4683)
   check-eco-base: PASS build/toa_combiner/final.def is release 1.3's (2eec84baccf8cf3d19db017a659be8e1)
   SIGNOFF PASS toa_combiner_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff GRADE=1200 3212.20 s, rc=2
   SIGNOFF PASS toa_chain_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-eco-base: PASS build/toa_chain_1200/final.def is release 1.3's (44275eff5e74b30bcf7a643a2310d6f0)
   check-eco-base: PASS build/toa_combiner_1200/final.def is release 1.3's (a64e74c965af4f133f6f63e391888bd0)
   SIGNOFF PASS toa_combiner_1200_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed on both ECO'd tops (four-state, reset bypass,
latency, SLVT share, utilization, channels, layers, summed drop, sign-off's
extraction, flat timing in both modes at SS, TT and FF, scan shift through
every chain, memory map, spares). In both clones the base top's sign-off run
was killed by the kernel for memory a few minutes in (the two clones' base top
runs went at once, each on every core), so ``make signoff`` ended with
status 2. The base top was then signed off again in the same clone, with
nothing rebuilt, each clone's runs held to eight cores:

.. code-block:: text

   SIGNOFF PASS toa_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults        (28 min)
   SIGNOFF PASS toa_combiner_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (29 min)

Layouts
-------

The final DEFs and GDS of both clones equal the working build's (MD5):
``toa_combiner_eco1`` ``e51e0076...`` and ``4acbf54e...``,
``toa_combiner_1200_eco1`` ``dcfdf467...`` and ``7c972ac3...``; the
partitions and base tops equal release 1.3's, as ``make check-eco-base``
shows.

Release bars, hand-off
----------------------

.. code-block:: text

   SIGNOFF PASS toa_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults               (--release)
   SIGNOFF PASS toa_combiner_eco1: 31 passed; not applicable: antenna, rebuilt, faults                      (--release)
   SIGNOFF PASS toa_chain_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS toa_combiner_1200_eco1: 31 passed; not applicable: antenna, rebuilt, faults                 (--release)
   manifest: PASS 245 files of the package and 75 logs and reports listed in build/handoff_eco1/MANIFEST.tsv, commit 768acc3
   manifest: PASS 245 files of the package and 75 logs and reports listed in build/handoff_1200_eco1/MANIFEST.tsv, commit 768acc3
   change_list: 24 spare gates in 5 groups, 65 pins cut and 89 made, 57 nets of which 19 rerouted, wires on M1 V1 M2 V2 M3
   change_list: 24 spare gates in 5 groups, 64 pins cut and 88 made, 56 nets of which 18 rerouted, wires on M1 V1 M2 V2 M3
   mask_list: 5 of 20 masks changed (M1 V1 M2 V2 M3), 14 held by sign-off's frozen check
   mask_list: 7 of 20 masks changed (M1 V1 M2 V2 M3 V3 M4), 12 held by sign-off's frozen check

The top views read within 1.4 ps (1.1 GHz) and 3.8 ps (1.2 GHz, setup of
``scan_in[3]`` at SS) of the ECO'd tops' own timing in both modes at SS, TT
and FF, and the partition views within 3.2 ps and 2.0 ps of flat timing
(``make handoff`` and ``make handoff-flat``). The 1.2 GHz hold of
``ahb_hready`` in ``shift``, 8.7 ps off in release 1.3's package, now agrees
(r37).

``signoff lock`` gave LOCK PASS in both clones. CI (``.ci/run`` on a clean
clone, empty home folder) passed on commit 4280f1a in 889 s, with the bench,
coverage and mutants of both levels and of revision 1 and both cross-runs.

Not done
--------

- ``--record`` ran on the two ECO'd tops in the working build (r34). The
  partitions and base tops keep release 1.3's recorded rows, which every run
  here compared equal. The 1.1 GHz base top's working-build ``--record`` run
  lost one DRC window's KLayout run to a stray kill of ours and ended FAIL on
  ``drc`` alone; it was not repeated.
