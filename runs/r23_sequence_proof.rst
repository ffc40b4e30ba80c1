r23 Proof of the result record's sequence number
================================================

Mutant 105 of the top's draw with seed 23 holds bit 15 of
``u_sequencer.next_sequence`` at 0. It first changes a record at the
32,768th measurement, about 78 million core cycles, so no bench run reaches it
(r17). We now prove the invariant that decides it at the top's result port,
in ``make prove``. The mutants check still counts the mutant as a survivor,
and the design and the draw are unchanged.

Where the number comes from
---------------------------

The sequencer adds one to ``next_sequence`` at every start edge S and copies
the old value into ``measurement_sequence``. A core reset clears
``next_sequence``. ``toa_result`` loads ``measurement_sequence`` into bits
47:32 of ``res_data`` at the edge where ``u_fit.done`` is high. The
specification (TOA combiner specification, Measurement sequence) puts that
load at L + 12, the edge at which the sequencer goes idle, and the next start
at L + 13 at the earliest. It gives the first measurement after a core reset
the number 0, and counts up modulo 2^16 from there. The detection pass
starts only while ``res_valid`` is low. The number therefore reaches the port
unchanged only if the load, the idle edge and the port's handshake keep this
order, and the proof checks them together.

What is proved
--------------

The proof runs on ``toa_combiner`` in functional mode (``test_mode`` and
``scan_en`` low). The eight partitions and the fabric side of the snapshot are
cut out, so ``buf_full``, ``buf_start`` and the snapshot acknowledge are free
at every cycle. Every other input of the top is free too, and the core reset
pin may fall and rise at any edge after the first. After flattening, every
flop that cannot reach a check is removed. What is left is 125 flops of the
top's own logic: the reset synchronizer and register, the sequencer, the core
side of the snapshot, the calibration loader, the adder tree's tags, the
detector's ``fit_start``, the fit's steps and the result register's valid
flag and sequence field. The script stops if a latch or a clock other than
``clk_core`` is left, so one step of the proof is one core cycle.

Task ``port`` holds the following at the port, from the first core reset on:

* Every record taken (``res_valid`` and ``res_ready`` sampled high) carries the
  number of the record taken before it plus one, modulo 2^16.
* The first record taken after a core reset carries 0. The core registers take
  their reset value at the third edge after one that samples ``rst_core_n``
  low, as the specification's Core reset section says. A record taken before
  that edge still counts in the old series.

The induction carries these helper assertions:

* A waiting record holds the number expected next.
* While the sequencer is busy, ``measurement_sequence`` is the expected number
  plus one if a record waits, and ``next_sequence`` is always the expected
  number plus one for a waiting record and one for a busy sequencer.
* In the detection pass no record waits, and the count is between 1 and
  ``FINISH_COUNT``.
* Each of the 17 detection tag stages (command register, sequencer tags, adder
  tree tags, ``power_detect``) and each of the 12 fit stages (``fit_start``,
  the ten steps, ``done``) equals what the count gives in the detection pass,
  and is 0 outside it. ``done`` is therefore high only at ``FINISH_COUNT``.

Task ``counter`` holds, at every edge and from any state with no reset
assumed, that ``next_sequence`` clears in reset, adds one at a start edge and
holds otherwise, and that ``measurement_sequence`` takes the old
``next_sequence`` at a start edge and holds otherwise.

Both tasks are unbounded proofs by k-induction. The induction starts from any
state in which the assertions held for the steps before, with the counter at
any of its 2^16 values, so the step from 16'h7FFF to 16'h8000 and the wrap
from 16'hFFFF to 16'h0000 are among the cases it covers. The proof reads the
top's own port, so no further argument about how the record carries the
number is needed.

Files: ``tests/formal/sequence.sby``, ``tests/formal/toa_sequence_proof.sv``,
and ``tests/formal/toa_formal_reset_cells.sv`` (models of the two kit cells of
the reset synchronizer's bypass select). ``make prove`` and ``make
prove-case`` run it beside the other proofs.

Engines and results
-------------------

Both tasks run ``mode prove`` on ``smtbmc z3``, with a time-out of 120 s.

.. list-table::
   :header-rows: 1

   * - Task
     - Depth
     - Induction closed at
     - Verdict
     - Time
   * - ``port``
     - 30 cycles
     - 4 cycles
     - PASS, "successful proof by k-induction"
     - 7 s
   * - ``counter``
     - 4 cycles
     - 1 cycle
     - PASS, "successful proof by k-induction"
     - 8 s

``make -j 2 prove`` printed the following and took 25 s for all four proofs:

.. code-block:: text

   load_state loader: PASS
   load_state free_busy: PASS
   datapath_gate drain: PASS
   sequence port: PASS
   sequence counter: PASS
   read_pattern access: PASS

An earlier form of the ``port`` task, with two steps a cycle and without the
stage assertions, needed an induction of 59 steps and took 53 s.

Bad inputs
----------

``make prove-case`` runs the proof on a patched copy of ``toa_sequencer.sv``.
It passes only when the ``counter`` task fails with a counterexample and the
``port`` task does not pass, with a failed base case or a failed induction
step. A failed induction leaves sby's verdict at UNKNOWN, so the rule reads
the task's log for "returned FAIL for induction". A time-out or error there
fails the case.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - ``counter``
     - ``port``
   * - ``sequence_bit15_stuck.patch``
     - the counter register is read with bit 15 at 0, as mutant 105 does
     - FAIL at step 1: a start at 16'h7FFF gives 16'h0000
     - UNKNOWN, induction fails: record 16'h7FFE waits, measurement 16'h7FFF
       is in flight, ``next_sequence`` reads 16'h0000 and not 16'h8000
   * - ``sequence_no_wrap.patch``
     - the counter stops at 16'hFFFF
     - FAIL at step 1: a start at 16'hFFFF leaves 16'hFFFF
     - UNKNOWN, induction fails: record 16'hFFFE waits, measurement 16'hFFFF
       is in flight, ``next_sequence`` stays at 16'hFFFF

.. code-block:: text

   sequence port: UNKNOWN
   sequence counter: FAIL
   sequence refuses tests/cases/sequence_bit15_stuck.patch
   sequence port: UNKNOWN
   sequence counter: FAIL
   sequence refuses tests/cases/sequence_no_wrap.patch

Both ``port`` counterexamples fail the assertion on ``next_sequence``. The
``counter`` counterexamples are real traces from the states that they start
in. The ``port`` ones start from states that the design reaches only after
32,767 or 65,535 measurements. That they are reachable follows from the
counter adding one at each start. No run shows it.

We also ran two more patches once, outside ``make prove-case``. The
``counter`` task passed on both, and the ``port`` task failed its induction on
both:

* ``FINISH_COUNT`` one less, so the sequencer goes idle one edge before the
  record loads. The fit stage assertion failed.
* A detection pass that does not wait for ``res_valid`` to fall. The
  assertion that no record waits in the detection pass failed.

A cover run of the ``port`` model from reset reached a start edge at step 11,
so the assumptions leave the base case room to run.

What the proof does not cover
-----------------------------

* The base case of 30 cycles reaches a start but no record. The first record
  loads about 1,370 cycles after its start edge, so the checks on records rest
  on the induction step alone.
* The partitions and the fabric side of the snapshot are cut out. The proof
  holds for any behaviour of their outputs, and says nothing about them.
* Functional mode only. Scan shift and the reset taken from the pin in
  ``test_mode`` are not covered.
* The reset pin is sampled at core edges. An assertion between edges and the
  synchronizer's metastability are not modelled.
* The RTL only. The netlists rest on the equivalence check.
* The other fields of the record are not checked here.
* The mutants check still counts draw 23's mutant 105 as a survivor, since its
  own analysis does not decide it. The item stays in ``signoff/pending``.
