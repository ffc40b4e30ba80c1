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

It then ran the 976 windows that no draw reached. At the time this record
was written (about 100 minutes in) every window's first clip had run and the
second clips of the latch-up rule were still running, so the run had given
no verdict.

Not done
--------

- The stand-in's run on the never-drawn windows had not finished, so those
  976 windows are not judged here; the ``drc-windows`` row of
  ``signoff/pending`` says so.
- No seeded sign-off draw of the derivative was run.
