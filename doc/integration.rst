Integration notes
=================

These notes are for the team that places ``toa_combiner`` in the access
point's baseband. The ports and the register map are in the interface
document, and the behaviour in the specification.

Clocks and resets
-----------------

* ``clk_core`` runs at 1.1 GHz and ``clk_fabric`` at 400 MHz. They are
  asynchronous to each other. In scan shift both run at 100 MHz.
* ``rst_core_n`` and ``rst_fabric_n`` may be asserted and released at any time,
  independently. Hold each low for its minimum length with both clocks running:
  24 ``clk_core`` cycles for the core reset and 8 ``clk_fabric`` cycles for the
  fabric reset.
* Hold ``test_mode`` low in functional operation. It selects the reset pins
  directly, bypassing the synchronizers.

Impulse-response streams
------------------------

* The streams carry no framing. Each chain counts beats from the last release
  of its buffers, so beat 0 of every NDP must be the first beat presented after
  ``cir{k}_ready`` rises.
* After a core reset each stream restarts at beat 0 of a new NDP. The estimator
  holds ``cir{k}_valid`` low from the assertion of ``rst_core_n`` until its
  release. A stream that breaks this rule stays shifted until the next core
  reset.
* A chain accepts a beat at every edge while it fills, so a stream at full rate
  takes 1,024 core cycles.

Software
--------

* Write the calibration and the threshold scale into the staging registers,
  then write 1 to ``CTRL.COMMIT``. A commit that completes before the first beat
  of an NDP reaches the chains applies to that NDP. ``STATUS.COMMIT_SEQ`` gives
  the sequence number of the first measurement that used the commit, and
  ``STATUS.COMMIT_PENDING`` is high until a measurement has taken it.
* A write to ``CTRL`` may be held for a few fabric cycles while a snapshot is in
  progress.
* The first transfer after a fabric reset ends with an ERROR response, whether
  the master had one in progress or not. Software repeats it. A fabric reset
  also returns the calibration to its reset values, so software commits its
  calibration again after one.

Results
-------

* A record stays on ``res_data`` until ``res_ready`` takes it. While it waits,
  the next measurement holds its buffers and the chains stop accepting beats, so
  a consumer that stalls for long stalls the estimator too.
* The record's sequence number restarts at 0 after a core reset.

Physical
--------

* All wide interfaces are on the south edge, in the estimator's chain order
  0, 4, 1, 5, 2, 6, 3, 7 from the west, with the result and AHB groups in the
  middle. Clocks, resets and scan are on the west edge.
* The top routes signals on M1 to M7. M8 and M9 carry the power mesh, which is
  fed from bumps at a pitch of 50 um or less on each rail.
