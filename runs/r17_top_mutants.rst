r17 Mutants of the top over four draws
======================================

The release draw of the top leaves three survivors, and r11 and r07 had
judged two of them (7 and 29, terms of a partition's datapath clock gate) by
reading alone. A second draw (``--seed 11``) passed its bars but found four
more that the bench missed. We ran that draw again and two draws of our own
(seeds 23 and 57) with the release bench, and all four draws with the bench
of commit f97ab74, each as

.. code-block:: text

   signoff run signoff/toa_combiner.toml --only lock,design,bench,coverage,mutants [--seed N] -j 4 --out build/top_mutants/...

The release draw's figures with the release bench are those of r13. Each
survivor was read against the RTL, and those of draws 11, 23 and 57 were run
alone in their draw's mutated netlist with the new tests. Every survivor but
one long counter then got a bench test, or a proof of the invariant that
keeps it equal at the ports. The design and the draws are unchanged.

Scores
------

The bars are 26 of 30 over all modules and 14 of 20 in control logic. Draw 57
failed the first bar with the release bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release bench, all
     - Release bench, control
     - Survivors
     - Bench of f97ab74, all
     - Bench of f97ab74, control
     - Survivors
   * - release (no seed)
     - 28 of 30
     - 19 of 20
     - 7, 29, 97
     - 28 of 30
     - 19 of 20
     - 7, 29, 97
   * - 11
     - 27 of 30
     - 19 of 20
     - 8, 17, 28, 99
     - 28 of 30
     - 20 of 20
     - 8, 17
   * - 23
     - 28 of 30
     - 15 of 20
     - 16, 26, 96, 98, 105, 110, 112
     - 29 of 30
     - 15 of 20
     - 16, 96, 98, 105, 110, 112
   * - 57
     - 25 of 30
     - 18 of 20
     - 2, 8, 22, 23, 24, 96, 108
     - 30 of 30
     - 18 of 20
     - 96, 108

The mutants check counts a survivor that a proof of ours shows equal at the
ports as a survivor still, since its own analysis did not decide it. That
analysis proved release 108, 23: 8, 93, 103 and 111 and 57: 90 equal, and set
aside 11: 105 (the ingest gate of ``u_chain_7`` always open) and 23: 17 (a
clock gate's test pin), each replaced by another draw and not listed below. Coverage
of branches rose from 98.3% to 99.1% (229 of 231), lines stay at 100%.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Verdict
     - Decided by
   * - release 7
     - ``!reset_n`` inverted in ``u_chain_3``'s datapath gate enable
     - equal at the ports
     - ``make prove`` (datapath gate), reading below
   * - release 29
     - ``lane_select[2]`` stuck at 1 in ``u_chain_2``'s gate enable
     - equal at the ports
     - ``make prove`` (datapath gate)
   * - release 97
     - the count loads while the loader is busy
     - equal at the ports
     - ``make prove`` (load state), r11
   * - 11: 8
     - ``u_chain_5.stage_valid[6]`` stuck at 1, so the gate never closes
     - equal at the ports
     - ``make prove`` (datapath gate)
   * - 11: 17
     - clock of macro ``u_chain_2.u_segment1_buffer.u_bank1_odd`` inverted
     - equal at the ports
     - ``make prove`` (read pattern), reading below
   * - 11: 28
     - bit 7 of ``power_history[23]`` stuck at 1 in the fit's after-point
     - caught
     - ``test=first_paths``, weak paths
   * - 11: 99
     - the count runs past ``DETECT_EARLIEST`` while the noise pass waits
     - caught
     - ``test=stalls``, held detection pass
   * - 23: 16
     - ``u_chain_7``'s read select loses its reset
     - equal at the ports
     - ``make prove`` (datapath gate, reset)
   * - 23: 26
     - bit 9 of one partial product inverted in ``u_chain_4``'s segment 1 Q sum
     - caught
     - ``test=first_paths``, rounding ties
   * - 23: 96, 98, 110
     - one term, or the OR of four, stuck at 1 in a gate enable
     - equal at the ports
     - ``make prove`` (datapath gate)
   * - 23: 112
     - ``macro_select != 0`` inverted in ``u_chain_6``'s gate enable
     - equal at the ports
     - ``make prove`` (datapath gate and read pattern)
   * - 23: 105
     - bit 15 of the sequence number stuck at 0
     - survives
     - no test: shows after 32,768 measurements
   * - 57: 2
     - bit 25 stuck at 0 in one stage of the power history
     - caught
     - ``test=first_paths``, strong paths
   * - 57: 8
     - Q bit 4 of one macro's read data stuck at 0 in ``u_chain_1``'s segment 1
     - caught
     - ``test=first_paths``, rounding ties
   * - 57: 22
     - the top's reset takes no pin in test mode
     - caught
     - ``test=core_resets``, reset in test mode
   * - 57: 23
     - flag 26 lost from the search's mask for age 5
     - caught
     - ``test=first_paths``, two crossings
   * - 57: 24
     - bit 10 of one after-point entry stuck at 1
     - caught
     - ``test=first_paths``, weak paths
   * - 57: 96
     - ``lane_select != 0`` inverted in ``u_chain_3``'s gate enable
     - equal at the ports
     - ``make prove`` (datapath gate and read pattern)
   * - 57: 108
     - ``macro_select != 0`` stuck at 1 in ``u_chain_4``'s gate enable
     - equal at the ports
     - ``make prove`` (datapath gate)

New tests
---------

``test=first_paths`` (new run, ``+seed=10``) has 59 measurements:

* A weak first path at every distance from 2 to 48 samples before the peak,
  one chain only, on a threshold of about 256 from noise of amplitude 2. The
  after-point is below 128 and the first path below 4,096, so an error of one
  bit from bit 7 up in any of the fit's three powers moves the fraction.
  Mutant 28 reads 300+5/256 where the model has 300+0/256.
* Three strong first paths at the oldest history entry, with random taps on
  every chain, so the three powers carry random bits up to bit 34 and have
  passed every stage of the history.
* A first path 26 samples before the peak and one more crossing 5 samples
  before it, with nothing above threshold between. This measurement was
  written for mutant 23. Flags at any other pair of ages are not checked this
  way, and the 1,128 pairs would take about 2.7 million cycles.
* Eight measurements with single taps of ±1 on every chain and segment, zero
  noise and coefficients 0 to 3 units short of a rounding tie (8,191 or 24,575
  in Q2.14). Each interpolated sample near the first path is then within 4 of
  rounding the other way, so a small error in any partial product either
  moves the first path or changes one of the fit's powers of 32. The tap is
  placed in each of the four macros of a buffer in turn, twice, the second
  time with every sign inverted, so errors of both signs meet a tie.

``test=stalls`` now ends by holding a record on the result port until the next
measurement waits in its noise pass past the earliest detection start, and
taking it in the first cycle of the wait and then after a random one (1 to
1,500 cycles). Before, only ``test=core_resets`` held a detection pass, and
it reset the core during the wait. Mutant 99 starts the detection pass up to
2,048 cycles late, when its count comes round again.

``test=core_resets`` now ends with a core reset through the pin in test mode,
while a record waits. The specification has the top and the partitions take
the pin itself, so ``res_valid`` and every ``cir_ready`` must be low one edge
after the pin falls. The model resets through the synchronizer only, so the
bench does not compare it for the six edges that follow, and ``test_mode``
falls again before the pin rises, so the release is the functional one.

Proofs
------

Both proofs run on smtbmc with z3 in multiclock mode, with a latch model of the
clock gate cell, SRAM read data left free, and an assumption that the core
clock changes at every step. ``make prove`` runs them beside the load-state
proof, and ``make prove-case`` shows each one failing on its bad input.

.. list-table::
   :header-rows: 1

   * - Proof
     - What it holds
     - Time
     - Bad input and result
   * - ``datapath_gate``, one partition with free inputs
     - The gate is open on each of the 11 edges that move a read from the
       command register to ``pwr_data``, for any command stream. Every valid
       term of the gate is zero from the third cycle of a partition reset.
     - 2 s
     - ``datapath_gate_short_drain.patch`` (the enable without
       ``stage_valid[8]``) gives a counterexample at step 27
   * - ``read_pattern``, sequencer, loader and the last partition loaded
     - A macro read at one edge is not enabled at the next, and every run of
       read commands is at least two long. Helper assertions hold that the
       offset is written only in the load state, reads run only in the passes
       and the buffer is held full from the start to its release.
     - 22 s
     - ``read_pattern_early_start.patch`` (a sequencer that starts before the
       buffers are full) gives a counterexample at step 7

The reading that the proofs complete is as follows.

* Gate mutants (release 7 and 29, 11: 8, 23: 96, 98, 110, 112, 57: 96, 108).
  Each opens the gate on more edges. An extra edge loads zero into the
  command, read select and stage valid registers, which are zero whenever the
  design's gate is closed, and it changes only pipeline data that no read of
  the pass uses, because the gate is open on every edge that moves a read
  (first proof). The inverted terms of 23: 112 and 57: 96 close the gate after
  a lone read, which the sequencer never issues (second proof). We ran the
  first proof once with those two patches: it fails on a lone read, and
  passes with an assumption of runs of two or more. It passes with the
  patches of release 7 and 29 as they stand. Release 7 also closes the gate
  in reset, but the valid terms clear there anyway, since each keeps the gate
  open until its reset edge. Untagged powers reach no state of the top except
  the history entry loaded at the clear edge, which is the before-point of
  tap 0 only, and the fit reports tap 0 as an edge tap with no offset.
* 23: 16. The read select without its reset loads zero at the second reset
  edge, since the command register is cleared at the first and the gate is
  open in reset. The first proof's reset assertion holds with the mutant
  applied (run once), and the minimum core reset is 24 cycles.
* 11: 17. A macro on the inverted clock samples the same rising-edge registers
  half a cycle earlier. Its read data then differs from the design's at the
  edge where the read select takes it only if the macro is enabled at the edge
  after a read, which the second proof rules out. Writes reach the same
  contents, since no read meets a write in the passes.

We also ran the second proof once with the macro decode taking address bit 1
in place of bit 0. Its main assertion failed in the induction step, which
shows that the assertion, not only the helpers, carries the argument. Its
base case cannot reach a read, since the buffers fill after 1,024 beats, so
the macro assertion rests on the induction alone.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release bench
     - Bench of f97ab74
   * - Runs
     - 11
     - 12
   * - Simulated core cycles, all runs
     - 424,512
     - 575,549
   * - Simulator CPU time, all runs (best of three)
     - 1.86 s
     - 2.43 s
   * - ``test=first_paths``
     -
     - 140,677 cycles, 0.60 s
   * - ``test=stalls`` and ``test=core_resets``
     - 19,385 and 36,568 cycles
     - 24,588 and 41,725 cycles

Sign-off's ``rtl_simulation_s`` read 1.9 to 2.6 s over the draws with the
release bench and 2.5 to 3.1 s with the new one, on a machine that other runs
shared, so the table's figures are the ones to compare.

The new runs also pass sign-off's gate-level check on the synthesized and
the final netlists of the release layouts, from three random starts and from
all ones (``signoff run ... --only gatesim``, 24 of 24 items, 187 s).

Open
----

* 23: 105 survives. The sequence number has no preset, and bit 15 first
  rises at the 32,768th measurement, about 78 million core cycles.
* The top's side of the gate argument (untagged powers reach no state that
  a result uses) rests on reading the adder tree, threshold and detector. No
  proof covers it.
* The proofs use our own models of the clock gate cell and the SRAM macro,
  not the kit's.
* The runs read the working tree, which also held uncommitted edits of other
  files, among them the top configuration's power table. They touch none of
  the checks run here.
