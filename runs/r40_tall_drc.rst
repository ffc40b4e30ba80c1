r40 Tall derivative: DRC windows
================================

Sign-off's drc check draws windows of the die, and the stand-in (the flow's
deck on clips built as sign-off's, ``scripts/drc_windows.py``) runs the
windows that no draw reached (r22, r32). This run covers the tall derivative.
The partition is the released one, whose windows all passed in r32, so its
windows were not run again.

Sign-off's draw
---------------

The derivative's sign-off runs (r39 with ``--record``, and the clean clone of
r41) each ran sign-off's default draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1947 s
           note: the deck ran on 243 of the die's 1215 windows; --seed draws others

No seeded draw of the derivative was run.

Stand-in
--------

``make drc-windows TOP_LEVEL=toa_combiner_tall`` (``DRC_JOBS=6``, pinned to
six cores, beside the record and release runs of r39 and r41 but never beside
the clean clone's ``make signoff-tall``) first checked that the partition is
the released one by its checksums, and skipped its windows. On a sample of
81 windows that sign-off's draw had passed it agreed with sign-off:

.. code-block:: text

   drc-windows: toa_chain is the released partition, whose windows are not run again
   drc_windows: PASS 81 windows of toa_combiner that toa_combiner_tall drew and passed, 0 markers in 0 rules outside the 13 stock rules of 2 sign-off runs, 61695 in them, 14790 in the clips' margins alone; 25 windows with the latch-up rule decided on their second clip; no cell without layout placed at this level, so no LEF pins

It then ran every window that no draw reached, 972 of the die's 1,215 (267 at
the top level, 392 over partitions under top wires, 313 over partitions
alone), in 107.5 minutes, the whole run taking 118.7 minutes:

.. code-block:: text

   drc_coverage: toa_combiner 243 of 1215 windows (20.0%) in 1 draws, 972 never drawn; drc failed in no draw
   drc_windows: PASS 972 windows of toa_combiner that no draw reached, 0 markers in 0 rules outside the 13 stock rules of 2 sign-off runs, 780612 in them, 198890 in the clips' margins alone; 257 windows with the latch-up rule decided on their second clip

Every window of the derivative is covered by sign-off's draw or the
stand-in, and the stand-in passed all 1,053 that it ran. The stock rules are
the 13 of the derivative's and the partition's runs, two fewer than r32 and
r35 used.

Not done
--------

- The stand-in's marker counts were not compared with sign-off's on the
  drawn windows; only the verdicts were.
- No seeded sign-off draw of the derivative was run.
