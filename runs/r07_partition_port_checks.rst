r07 Mutant survivors and the partition bench
============================================

The mutant runs at RTL freeze left three survivors in the partition's draw
and four in the top's. Each was read against the RTL before any test was
written.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - What it changes
   * - partition 8
     - bit 16 of the tap buffer's read select stuck at 0
     - the least significant bit of one macro's I sample
   * - partition 12
     - bit 2 of a partial product inverted
     - one interpolated sample by a few LSBs before rounding
   * - partition 105
     - reset term of the datapath gate's enable stuck at 1
     - the datapath gate never closes
   * - top 7
     - reset term of ``u_chain_3``'s datapath gate inverted
     - the gate stays open after reset
   * - top 29
     - one lane-select term of ``u_chain_2``'s datapath gate stuck at 1
     - the gate never closes
   * - top 94
     - the fit's tap register loads on every cycle but the start
     - nothing that a port shows (see below)
   * - top 97
     - the sequencer loads its count during the calibration load, not at its end
     - nothing that a port shows (see below)

The first two change single chain powers by far less than one step of the
fit's fraction, so a result record seldom moves. The gate mutants change
``pwr_data`` only between passes, and only tagged samples reach the top's
threshold and detector.

A first try checked each partition's ports from inside the top-level bench.
The sign-off design check refused it (``bench/inside: 80 places where the
bench reaches inside the design``), so that monitor now runs in a bench of
the partition alone, listed as an extra bench of the partition's
configuration. It loads random calibration with coefficients at their
limits, streams beats with gaps, issues read passes of noise and detection
length from random taps with idle gaps of 12 to 40 cycles, and in one run
resets the partition mid-ingest or mid-pass. The monitor compares every
``pwr_data`` sample of a full interpolation window with the model's formula,
eleven edges after the command, and checks that ``pwr_data`` holds from the
twelfth edge after the last command, which the specification now states.
The three runs check 4,607 to 5,708 samples each. The last measurement of
the resets run is never reset, since an early draw of seeds reset all four
measurements of some runs and left no sample to check.

The partition's draw then had no survivor, with all three caught by the
partition bench's first run. The design's own bench alone, which is what
binds at a release, still catches 28 of 30 and 19 of 20 in control logic.

The top's draw is judged by the top-level bench, and its four survivors stay:

- 7 and 29 are in the partition's RTL, whose copy in the partition's draw is
  checked by the partition bench, which caught mutant 105 of the same
  reset term. At the top no port can show them, since untagged samples
  reach no state of the threshold or the detector.
- 94 reloads the fit's tap from the detector between the fit's start and its
  end. The detector's candidate does not change until the next detection
  pass, more than 1,000 cycles after the record is loaded, so every loaded
  value is the same one.
- 97 sets the count to 1 while the loader is busy rather than at the edge
  where it finishes. The loader is always busy in the first cycle of the
  load, since it starts on the same edge as the load state, and the count is
  read only after the load. The count is therefore 1 at the start of the
  noise pass in both cases.

No test was written for 94 and 97, because by this reasoning no input
sequence reaches a difference. The mutants check passes its bars at both
levels (runs of ``signoff run --only design,bench,coverage,mutants``).
