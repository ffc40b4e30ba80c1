r16 The partition judged by its own bench
=========================================

Until this run the partition's design bench was the top-level bench, with the
partition tested where it stands as ``dut.u_chain_0``. A release therefore
took the partition's mutants, coverage and workload power from the top's
runs. The bench written for the partition's ports counted only as an extra
bench, which a release does not count. By the top-level bench alone the
partition's default draw caught 28 of 30 mutants and 19 of 20 in control
logic (survivors 8, 12 and 105), and a draw with seed 11 caught 27 of 30 and
18 of 20 (survivors 17, 20, 21, 98 and 101).

The partition's design bench is now ``toa_chain_tb`` with its monitor, at the
partition's own ports. The top-level bench stays the top's design bench and
still runs all eight partitions there.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``test=workload``
     - six measurements with every input at the top's edges for chain 0 (below)
   * - ``test=passes +seed=1``
     - four measurements, beats without gaps, random calibration, read passes
       from random taps with random idle gaps
   * - ``test=gaps +seed=2``
     - the same with 30% gaps in the stream
   * - ``test=resets +seed=3``
     - the same, with a reset mid-ingest or mid-pass in the first three
       measurements

The monitor compared every power sample of a full interpolation window with
the model's formula, and the hold of ``pwr_data`` from twelve edges after the
last read (r07). It now also checks the buffer status and the datapath after
reset:

- ``buf_start`` is high exactly in the cycle after the edge that takes beat 0.
- ``buf_full`` rises at the edge after beat 1023 is taken and falls one edge
  after ``buf_release`` is sampled, as the specification's Ingest section
  gives.
- ``cir_ready`` is low from the edge that takes beat 1023 until the release,
  and no beat is taken in between.
- ``pwr_data`` holds from the second edge after the reset port is sampled
  high until the next read. The datapath gate closes as reset ends and opens
  only for a read (specification, Clock gating).

The stimulus changed in three ways:

- The calibration bus carries eight chains' words, as the top's shared bus
  does. The chain's own words sit in a random slot, and the other slots carry
  random words with ``cal_we`` low.
- In runs with gaps, beat 1023 always follows a gap, because the ingest finds
  the last beat by a separate term then.
- Random draws are taken one per statement, so the simulator and Verilator
  give the same stimulus for a seed. Both report the same beat and sample
  counts in all four runs.

Workload
--------

The workload follows the specification's Measurement sequence for chain 0,
with ``cir_valid`` held high throughout:

- The calibration bus carries 8(N + 1) = 48 words from S + 1, and
  ``cal_we`` marks the first six. The values are those of the top's workload
  (offset 0, coefficient K0 0x3800, the others 0x0900).
- 260 noise reads from tap 766 begin at R0 = S + 49, and 1,028 detection reads
  from tap 1022 begin at R0 + N + 263.
- ``buf_release`` is high at the edge after the last read.
- Every tap has uniform noise of up to 120 on I and Q, and the top's workload
  paths are added (three per measurement, near tap 1023 in the first three and
  at taps 100 + 150m in the others). Each path is turned by a random multiple
  of 90 degrees in each segment.

The run fails unless the interval between rises of ``buf_full`` is 10N + 2324
cycles, the specification's Throughput figure, and it prints that interval.
The sign-off run printed:

.. code-block:: text

   FIGURE measurement_cycles 2374
   workload: 6144 beats, 1 resets, 7680 power samples checked
   BENCH PASS

Six measurements of 2,374 cycles run at 0.909 ns, which is 12,972 ns of
workload, and 7,680 samples (256 noise and 1,024 detection samples in each
measurement) are checked against the model.

Power
-----

Sign-off's power check (``--only power``) on the final layout of the release
(r13), with each bench's workload. The TT figures of the top's bench are the
release run's. The other three come from runs with an uncommitted copy of the
configuration, whose design file named one bench or the other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench, TT (r13)
     - Own bench, TT
     - Top's bench, SS
     - Own bench, SS
   * - ``power_mw``
     - 43.41
     - 43.61
     - 42.27
     - 42.43
   * - ``internal_power_mw``
     - 27.43
     - 27.55
     - 26.78
     - 26.87
   * - ``switching_power_mw``
     - 2.92
     - 3.01
     - 2.26
     - 2.33
   * - ``leakage_power_mw``
     - 1.06
     - 1.06
     - 1.23
     - 1.23
   * - ``clock_power_mw``
     - 1.04
     - 1.07
     - 0.83
     - 0.85
   * - ``sequential_power_mw``
     - 2.93
     - 3.02
     - 2.33
     - 2.40
   * - ``combinational_power_mw``
     - 2.70
     - 2.79
     - 2.37
     - 2.44
   * - ``macro_power_mw``
     - 36.74
     - 36.75
     - 36.74
     - 36.75
   * - ``workload_ns``
     - 13,471
     - 12,972
     - 13,471
     - 12,972
   * - ``workload_energy_nj``
     - 584.8
     - 565.8
     - 569.4
     - 550.4

Both workloads run six measurements at 2,374 cycles. The partition's run is
499 ns shorter, because the top's bench writes every chain's calibration over
AHB before its streams start. That extra time costs 19.1 nJ at TT and 19.0 nJ
at SS, an average of 38 mW, which is close to the macros' 36.7 mW, so the
partition is nearly idle then. The own bench's average is therefore 0.5%
higher at TT and 0.4% at SS. Its logic (all but the macros) draws 6.87 mW
against 6.67 mW at TT, and 5.69 mW against 5.53 mW at SS. Sign-off of the
partition now reports power at SS, where the own bench gives 42.43 mW on this
layout.

Coverage
--------

The own bench alone reaches 100% of lines (115 of 115) and 94.4% of branches
(34 of 36), the same as the top-level bench did. The two arms left are the
test-mode reset select (``rtl/toa_chain.sv:54``) and the scan-shift macro
enable (``rtl/toa_tap_buffer.sv:24``), which no functional run reaches.

Mutant draws
------------

Every draw was run with the final bench (``signoff run ... --only
lock,design,bench,coverage,mutants``, with ``power`` for the default draw and
``--seed`` for the others). Seeds
23 and 47 were drawn for this run and never run with the top-level bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Top-level bench alone
     - Own bench, first run
     - Own bench, final
   * - default
     - 28 of 30, 19 of 20
     - 30 of 30, 15 of 20
     - 30 of 30, 20 of 20
   * - seed 11
     - 27 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 23
     - not run
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 47
     - not run
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The first run of the default draw used the bench with the workload alone
added. Its five survivors were all in the ingest and calibration control. The
first run of seed 23 had the buffer status checks but not the hold after
reset.

Every survivor of any run is listed below. Each was run again in all four
bench runs of the final bench, built on sign-off's mutated netlist with
``+signoff_mutant=NUMBER``. None is equivalent at the ports, and none
survives.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Survived
     - Caught by
     - Runs that fail
   * - default: 8
     - bit 16 of segment 0's tap select stuck at 0
     - top-level bench
     - power sample
     - all four
   * - default: 12
     - bit 2 of a partial product inverted
     - top-level bench
     - power sample
     - all four
   * - default: 105
     - the reset term of the datapath gate's enable stuck at 1
     - top-level bench
     - hold after reset
     - all four
   * - default: 92
     - ``buf_start`` inverted
     - own bench, first run
     - ``buf_start``
     - all four
   * - default: 93
     - a coefficient loads on every edge
     - own bench, first run
     - power sample, with words of other chains on the bus
     - passes, gaps, resets
   * - default: 103
     - the last-beat term after a gap stuck at 0
     - own bench, first run
     - ``cir_ready`` high after beat 1023
     - gaps, resets
   * - default: 104
     - the first-beat term stuck at 0
     - own bench, first run
     - ``buf_start``
     - all four
   * - default: 108
     - ``buf_start``'s load inverted
     - own bench, first run
     - ``buf_start``
     - all four
   * - 11: 17, 20, 21
     - low bits of the interpolator's partial products
     - top-level bench
     - power sample
     - all four
   * - 11: 98, 101
     - two terms of the datapath gate's enable
     - top-level bench
     - hold after reset
     - all four
   * - 23: 17
     - bit 0 of ``lane_select``'s reset value inverted
     - own bench, first run
     - hold after reset
     - all four

A sample of the failures:

.. code-block:: text

   mutant 103: BENCH FAIL chain 0: cir_ready high after beat 1023 was taken
   mutant 104: BENCH FAIL chain 0: buf_start is 0, expected 1
   draw 23, mutant 17: BENCH FAIL chain 0: pwr_data moved from 3136 to 0 after reset with no read

Mutant 17 of draw 23 loads ``lane_select`` with 0001 in reset. At the first
edge after reset the window then takes a stray tap from one macro's read
port, and the gate stays open while that sample moves through the pipeline,
so ``pwr_data`` changes after reset with no read. The gate mutants show the
same way. Mutant 103 takes beat 1023 with ``cir_ready`` left high for one
edge when a gap precedes that beat, so a stream that offers the next beat at
once has it taken into full buffers.

Sign-off set five mutants aside by its rule, without proof, and drew others
in their place: 90 and 96 of the default draw, 92 of draw 23 and 1 of draw 47
hold the ingest gate open, and 8 of draw 47 holds its test enable high, which
also keeps it open. With the gate open, ``beat_data`` follows ``cir_data``
while no beat is taken, and only the macros' data pins change while no write
is enabled. No proof of our own was written for these five.

Extra bench
-----------

The partition's extra bench was this same bench, so it is dropped. The
top-level bench cannot take its place, since sign-off's extra bench takes no
instance and so cannot test the partition through a level above. The top's
own sign-off runs that bench over all eight partitions.

Other checks and what was not run
---------------------------------

- Gate-level simulation (``--only gatesim``) passed every run on the
  synthesized and final netlists, from three random starts and from all ones.
- The four runs pass in the simulator, from a file list outside make. No make
  target runs the partition bench in the simulator.
- All runs used an uncommitted copy of the partition's configuration without
  the extra bench. Whole sign-off of the partition and of the top was not run,
  and the top's levels check still reads the partition's release run.
- The specification's Clock gating section states the hold after the last
  read but not after a reset. The monitor's hold after reset follows from the
  gate's enable.
