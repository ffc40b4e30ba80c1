r11 Mutants 94 and 97 of the top's draw
=======================================

Run r07 left two survivors of the top's draw in control logic that rested on
reasoning alone, with no test: 94, in which the fit's tap register loads on
every cycle but the start, and 97, in which the sequencer sets its count to 1
while the calibration loader is busy rather than at the edge where it
finishes. We checked each one against the RTL, ran the mutated RTL in the
top-level bench, and wrote a test or a proof for each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reasoning in r07
     - Finding
     - Now covered by
   * - 94, ``rtl/toa_fit.sv:68``, ``start`` inverted for ``tap``
     - the candidate does not change after the record is loaded
     - wrong by one edge, and the record's edge flag can differ
     - bench run ``test=detection``, two new measurements
   * - 97, ``rtl/toa_sequencer.sv:83``, ``loader_busy`` inverted for ``count``
     - the loader is busy in the first cycle of the load state
     - holds, and the mutant is equivalent at the ports
     - ``make prove`` and ``make prove-case``

Mutant 94
---------

The detector steps the last detection sample (tap 1023) on the same edge that
raises ``fit_start``. The candidate is therefore stable from the start on, but
it changes one edge before the start. The mutant loads the tap in that cycle
and skips the start, so in the fit's first step the tap still holds the first
path found before the last sample. That step sets the edge flag from the tap.
The tap is loaded again on every later edge, so the record's arrival tap is
right, while the edge flag, and the offset and clamp flag that follow it, can
be wrong. This shows whenever the last sample becomes the peak and moves the
first path onto tap 0 or 1023, or off it.

The detection run now has two more measurements:

- a path at tap 300 and a larger lone peak at tap 1023, so the first path
  moves from tap 300 to the edge tap 1023;
- a first path at tap 0 with its peak at tap 20, then a crossing at tap 1000
  and a larger peak at tap 1023, so the first path moves from the edge tap 0
  to tap 1000.

The mutant fails both, in the mutants check and in a run of the mutated RTL
alone:

.. code-block:: text

   BENCH FAIL detection: res_data is seq 19 arrival 1023+0/256 peak 1023 detected 1 none 0 clamped 0 edge 0,
     model seq 19 arrival 1023+0/256 peak 1023 detected 1 none 0 clamped 0 edge 1
   BENCH FAIL detection: res_data is seq 20 arrival 1000+0/256 peak 1023 detected 1 none 0 clamped 0 edge 1,
     model seq 20 arrival 1000+0/256 peak 1023 detected 1 none 0 clamped 0 edge 0

Mutant 97
---------

The loader's start is the sequencer's start, and both units take the same
core reset, so the loader is busy from the first cycle of the load state until
its last write. The mutant then sets the count to 1 in that first cycle and
keeps it. The count is read only in the noise and detection states, so both
reach the noise pass with the count at 1. The mutated RTL passed the eleven
bench runs and 93 more (``core_resets``, ``random`` and ``stalls`` at seeds 10
to 40, each from a random start state).

The proof runs on the sequencer and the loader joined as the top joins them,
with every other input free (``tests/formal/load_state.sby`` and
``toa_load_proof.sv``, smtbmc with z3, k-induction to depth 8). It has two
tasks:

- ``loader`` proves that the loader is busy in the first cycle of the load
  state, which is the invariant the mutant's equivalence rests on, and that
  the count is 1 in the first cycle of the noise state.
- ``free_busy`` drives the sequencer's ``loader_busy`` from a free input and
  proves that the count is still 1 in the first cycle of the noise state.

``make prove`` fails unless both tasks report PASS. ``make prove-case`` runs
the same proof with one unit patched from ``tests/cases`` and passes only when
a task gives a counterexample and none ends undecided:

.. list-table::
   :header-rows: 1

   * - Patched unit
     - ``loader``
     - ``free_busy``
   * - none
     - PASS
     - PASS
   * - sequencer with mutant 97 (``load_state_count_at_busy.patch``)
     - PASS
     - FAIL, count assertion
   * - loader that starts one edge after the load state
       (``load_state_loader_late.patch``)
     - FAIL, busy assertion
     - PASS

Each proof finishes in under a second. The design's count is right for any
loader timing, and the mutant's count is right only with the loader's real
timing, which the ``loader`` task proves.

We also ran a miter once, outside make: two copies of the sequencer and
loader pair, one with mutant 97, with equal inputs, from a start of zeros and
reset in the first cycle. ``abc pdr`` proved every output of the pair equal in
195 s. The same miter with both loaders starting one edge late failed at step
20 (bounded check to depth 30). This miter is the only check that no output
reads the count during the load state. It takes over three minutes, so it is
left out of make, and no run repeats that step.

Sign-off
--------

``signoff run signoff/toa_combiner.toml --only lock,design,bench,coverage,mutants``
gave SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passing.
The run read the working tree, which also held uncommitted edits of the
reset synchronizer's test-mode bypass and of the top's crossing list. They
touch none of the units above, and the draw numbered 94 and 97 as in r07.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r11
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 7, 29, 94, 97
     - 7, 29, 97
   * - Coverage, lines and branches
     - 100% and 97.9%
     - 100% and 98.3%
   * - Bench simulation, all eleven runs
     -
     - 2.2 s

Mutant 97 still survives in the mutants check, whose own equivalence analysis
did not replace it. Survivors 7 and 29 are unchanged and stand as r07
describes.
