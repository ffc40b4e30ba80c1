TOA combiner specification
==========================

The TOA combiner is the first-path time-of-arrival unit of an 802.11az access
point with eight receive chains. For each ranging NDP it takes the channel
estimator's impulse response of both 80 MHz segments from every chain,
calibrates and interpolates each chain's taps, sums the power of all chains,
finds the first path ahead of the strongest peak and reports its arrival time
to a fraction of a tap. It is built on the ASAP7 kit and comes in two speed
grades, with the core clock at 1.1 GHz or at 1.2 GHz.

The design has two levels. ``toa_chain`` is the chain partition, hardened once
and placed eight times. ``toa_combiner`` is the top, which holds the shared
logic and the eight partitions. Ports and registers are listed in the
interface document, and the macro instances in the memory map. Release 1.4 is
revision 1 of the top, a change of its register interface made in metal alone
(see `Revision 1`_), and release 1.6 carries revision 1's function in the base
layers of both grades. ``toa_combiner_tall`` is a derivative top with revision
1's function and the same partitions in a tall outline (see `Derivative`_).

Throughout this document an edge is a rising edge of ``clk_core`` unless a
fabric edge is named. A register "loaded at edge E" shows its new value in the
cycle after E. A signal "sampled at E" is the value it holds in the cycle
before E.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``INTERP_TAPS`` (N)
     - 5
     - Interpolator length, 2 to 5, set in ``toa_pkg`` from the first synthesis
   * - K0
     - floor((N - 1) / 2)
     - Centre tap of the interpolator
   * - Taps per segment
     - 1,024
     -
   * - Beats per measurement
     - 1,024
     - 512 per segment

Data formats
------------

Taps and beats
~~~~~~~~~~~~~~

A tap is a complex sample with I in bits 15:0 and Q in bits 31:16, both signed
two's complement. A beat carries two taps of one segment. Beat b of a
measurement (b = 0 to 1023, counted from the first beat accepted after the
buffers were released or the core left reset) belongs to segment s = b / 512
and carries taps 2j and 2j + 1 of that segment, where j = b mod 512.
``cir_data[31:0]`` is tap 2j and ``cir_data[63:32]`` is tap 2j + 1.

Calibration
~~~~~~~~~~~

Each chain has a 10-bit tap offset and N signed 16-bit coefficients c0 to
c(N-1) in Q2.14. The threshold scale is a 16-bit unsigned value in Q8.8,
shared by all chains.

Interpolated taps
~~~~~~~~~~~~~~~~~

For each segment separately, with x the stored taps of that segment and
``off`` the chain offset, output sample n (n = 0 to 1023) is

    acc[n] = sum over k = 0 .. N-1 of c_k * x[(n + off + k - K0) mod 1024]

computed exactly for I and Q separately, then rounded and saturated:

    y[n] = saturate16((acc[n] + 2^13) >> 14)

where ``>>`` is an arithmetic shift (rounding half towards plus infinity) and
``saturate16`` limits the value to -32768 .. 32767.

Powers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Definition
   * - Segment power
     - 32 unsigned
     - yI[n]^2 + yQ[n]^2
   * - Chain power ``pwr_data``
     - 33 unsigned
     - segment 0 power + segment 1 power
   * - Combined power p[n]
     - 36 unsigned
     - sum of the eight chain powers
   * - Noise sum
     - 44 unsigned
     - sum of p[n] for n = 768 .. 1023 of the noise pass
   * - Noise floor
     - 36 unsigned
     - noise sum >> 8
   * - Threshold T
     - 44 unsigned
     - (noise floor * scale) >> 8
   * - Flag
     - 1
     - p[n] > T

Detection
~~~~~~~~~

The detection pass presents p[0] .. p[1023] in order to the detection step,
one sample a cycle. The step keeps the peak, a history of the last 48 flags
and the last 49 powers, and a first-path candidate.

* At sample 0 the history, the peak and the candidate are cleared, so sample 0
  is always a new peak and nothing of the previous measurement is searched.
* Sample n is a new peak when n = 0 or p[n] is greater than the peak. Equal
  powers do not replace the peak, so the earliest of equal maxima is kept.
* On a new peak at sample n the candidate becomes f, the smallest m in
  max(0, n - 48) .. n with a flag set. If no sample in that range is flagged the
  candidate is cleared. The three powers a = p[f-1], b = p[f] and
  c = p[f+1] are captured. When f = n, c is captured from sample n + 1 in the
  next cycle, unless sample n + 1 is itself a new peak, whose capture then
  replaces the candidate.
* The search never reaches below sample 0. When f = 0 or f = 1023 the fit is
  skipped.

Fit
~~~

After the last sample the fit refines the candidate f to 1/256 of a tap.

.. list-table::
   :header-rows: 1

   * - Case
     - Arrival (taps x 256)
     - Status
   * - No candidate (no sample above T)
     - 0
     - no tap above threshold
   * - f = 0 or f = 1023
     - 256 f
     - detected, fit at window edge
   * - D >= 0
     - 256 f + 128 if c > a, 256 f - 128 if a > c, 256 f if a = c
     - detected, fit clamped
   * - D < 0 and abs(E) > abs(D)
     - 256 f - 128 sign(E)
     - detected, fit clamped
   * - D < 0 and abs(E) <= abs(D)
     - 256 f - sign(E) floor(128 abs(E) / abs(D))
     - detected

with D = a - 2b + c and E = a - c (signed, 38 bits). The parabola through
the three powers has its vertex at f + E / (2D). A curve that is not concave
(D >= 0) has no vertex between the neighbours, so the offset is half a tap
towards the larger neighbour and the fit is marked clamped.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 17:0
     - ``arrival``
     - First-path arrival in taps, unsigned 10.8
   * - 27:18
     - ``peak``
     - Tap index of the peak
   * - 28
     - ``detected``
     - A candidate was found
   * - 29
     - ``none_above``
     - No tap above threshold
   * - 30
     - ``clamped``
     - The fit offset was limited to half a tap
   * - 31
     - ``edge``
     - The candidate was tap 0 or tap 1023
   * - 47:32
     - ``sequence``
     - Measurement sequence number

Measurement sequence
--------------------

A measurement runs in four phases: ingest, noise pass, detection pass, and
fit and report. The partitions fill their buffers independently. The top then
reads all chains in lockstep.

Ingest
~~~~~~

``cir_ready`` is a register. A beat is accepted at edge E when ``cir_valid``
and ``cir_ready`` are both sampled high at E.

* The accepting edge of beat 0 loads ``buf_start`` high for one cycle.
* The beat is held in the partition's boundary register and written into the
  even and odd macros of its bank at edge E + 1.
* The accepting edge of beat 1023 loads ``cir_ready`` low. ``buf_full`` is
  loaded high at edge E + 1 and stays high until the buffers are released.
* ``buf_release`` sampled high at edge X loads ``buf_full`` low and
  ``cir_ready`` high at edge X + 1. The next beat 0 can be accepted at X + 2.

With ``cir_valid`` held high, a chain accepts beats at 1,024 consecutive edges.

Start of a measurement
~~~~~~~~~~~~~~~~~~~~~~

The top registers ``buf_full`` and ``buf_start`` of every chain at each edge.
The start edge S is the first edge at which the sequencer is idle and samples

* all eight registered ``buf_full`` high,
* a valid calibration snapshot, and
* the fit unit idle.

If no snapshot or fit holds it, S is three edges after the accepting edge of the
last chain's beat 1023. S assigns the measurement its sequence number (0 for
the first measurement after a core reset, then counting up modulo 2^16) and
consumes the snapshot.

Calibration load
~~~~~~~~~~~~~~~~

The top writes the snapshot's calibration into the partitions over the shared
calibration bus. Write w = 0 .. 8(N+1) - 1 is loaded into the top's bus
registers at edge S + 1 + w. It goes to chain k = w / (N + 1) (``cal_we`` of that
chain only), at address a = w mod (N + 1): address 0 is the offset, address
1 + i is coefficient i. The partition registers the bus at its boundary and
writes its calibration register one edge later.

Noise pass
~~~~~~~~~~

Read command i = 0 .. N + 254 is loaded into the top's command registers at edge
R0 + i, with R0 = S + 8(N + 1) + 1 and

    cmd_tap = (768 - K0 + i) mod 1024

Reads i >= N - 1 produce sample n = 768 + i - (N - 1). The first N - 1 reads
only fill the window and their powers are ignored. The noise sum covers the
256 samples n = 768 .. 1023, and the threshold is ready before the detection
pass presents its first sample.

Detection pass
~~~~~~~~~~~~~~

The first detection read is loaded at edge D0, the first edge at or after
R0 + N + 263 at which the top samples ``res_valid`` low. A record waiting on
``res_ready`` therefore holds the detection pass. Read i = 0 .. N + 1022 is
loaded at edge D0 + i with

    cmd_tap = (i - K0) mod 1024

and read i >= N - 1 produces sample n = i - (N - 1). The top loads
``buf_release`` high for one cycle at edge D0 + N + 1023, one edge after the
last read command.

Fit and report
~~~~~~~~~~~~~~

The last detection sample reaches the detection step at edge
L = D0 + N + 1039. The result record is loaded and ``res_valid`` rises at edge
L + 12 = D0 + N + 1051. ``res_valid`` falls at the first edge that samples
``res_valid`` and ``res_ready`` both high. The sequencer and the fit are idle
from L + 12, so the next start edge is L + 13 at the earliest.

Throughput
~~~~~~~~~~

With every stream at full rate and ``res_ready`` high, the top loads
``buf_release`` at X = D0 + N + 1023. The partitions sample it at X + 1, accept
the next beat 0 at X + 3 and the next beat 1023 at X + 1026, and the next start
edge is S' = X + 1029. The next D0 follows S' by 8(N + 1) + 1 + N + 263 edges.
One measurement therefore takes 10N + 2324 cycles: 2,364 at N = 4, and 2,374
at the largest N of 5. The requirement is at most 2,400.

Pipeline and latency
--------------------

Latency from the macro read to the combined power register is exactly 13
cycles. Edge 0 is the edge at which the macro samples the address of the newest
tap that power sample n needs. For a read command loaded at the top at edge C,
edge 0 is C + 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - C
     - top
     - read command
   * - C + 1
     - partition
     - command boundary register
   * - C + 2
     - partition
     - read address (tap + offset mod 1024, bank and parity decode)
   * - 0 (C + 3)
     - partition
     - macro samples the address; the 4:1 read select follows in the same cycle
   * - 1
     - partition
     - tap window
   * - 2
     - partition
     - partial products (four 8 x 8 byte products a coefficient)
   * - 3
     - partition
     - partial sums grouped by bit weight
   * - 4
     - partition
     - sum of N products
   * - 5
     - partition
     - rounded and saturated tap
   * - 6
     - partition
     - partial squares
   * - 7
     - partition
     - I and Q squares
   * - 8
     - partition
     - segment power
   * - 9
     - partition
     - two-segment sum, ``pwr_data`` output register
   * - 10
     - top
     - capture register at the spine
   * - 11, 12
     - top
     - adder levels one and two
   * - 13
     - top
     - combined power register
   * - 14
     - top
     - detection step (threshold compare, peak update, history insert)

The partition may move stage boundaries between edges 1 and 9, and the top
between 10 and 13, but neither level changes its count. The single-cycle
detection step cannot be pipelined, because the history insert of one sample
feeds the search of the next.

Memories
--------

Each chain holds two logical buffers, one a segment, of 1,024 taps of 32 bits.
Each buffer is four ``fakeram7_256x32`` macros. Tap t is in bank t[9], parity
t[0], word t[8:1]. A beat writes both of its taps in one cycle into the even and
odd macros of one bank. A read takes one tap from one macro. Only the accessed
macro has ``ce_in`` high, and no macro is enabled in scan shift. The withdrawn
256x64 macro is not used anywhere.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 1.1 GHz (0.909 ns) or 1.2 GHz (0.833 ns), by speed grade
     - 100 MHz
     - partitions and all top logic but the AHB slave and register file
   * - ``clk_fabric``
     - 400 MHz (2.5 ns), asynchronous to the core
     - 100 MHz
     - AHB slave, register file, fabric side of the snapshot

Setup uncertainty is 3% of each period, and hold uncertainty 8 ps, in both
modes. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at FF as
well. The SRAM views are typical only, and their delays and their setup and
hold checks are derated by 10% in the pessimistic direction.

At the top the spare flops hang on a ``clk_core`` tap of their own, so that
they do not deepen the registers' tree. The tap is fed from the stage of the
core clock's delay run that brings the spares nearest the registers' mean
arrival without passing it, and is then balanced as a clock gate is (see
`Sizes and margins`_). Fed from the end of the delay run, the spares arrived
24 to 38 ps after the registers' mean on release 1.3's tops and about 100 ps
after it on the derivative. On release 1.7's routed layouts, at SS on
sign-off's extraction, the spares' mean arrival is 11.3 ps after the
registers' mean on the 1.1 GHz top and 16.2 ps before it on the 1.2 GHz
top, and the latest spare comes 21.7 ps after the latest register on the
1.1 GHz top and 4.9 ps before it on the 1.2 GHz top. On the
derivative 50 of the 56 spares lie within 5.7 ps of the registers' spread,
but the six of groups 8 to 13, in the spine's south half, arrive 70 to 89 ps
after the latest register: one branch net of the spare tree, with 394 um of
routed wire, feeds their leaf buffers (r49). The balance is set on the tree
stage's placement estimates, and the spares' one tap serves 50 flops in
every part of the rows while the registers gather in the spine, so the
routed spare tree reads a wider spread than the registers'. The spares carry
no functional path, and sign-off's shift hold covers their place on the
scan chains. A metal change that uses a spare flop must time it at its own
arrival.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades that differ in the functional period
of ``clk_core`` and in two partition budgets, the estimator inputs (560 ps at
1.1 GHz, 460 ps at 1.2 GHz) and the minimum delay of the scan inputs (see
`Sizes and margins`_). Each grade has its own sign-off levels.

.. list-table::
   :header-rows: 1

   * - Grade
     - Levels
     - ``clk_core`` in ``func``
     - Setup uncertainty
   * - 1.1 GHz
     - ``toa_chain``, ``toa_combiner``
     - 0.909 ns
     - 27.3 ps
   * - 1.2 GHz
     - ``toa_chain_1200``, ``toa_combiner_1200``
     - 0.833 ns
     - 25 ps

Everything else in this document holds for both grades: the RTL and its
function, the parameters, latency and throughput in cycles, the outlines and
pins, the port budgets in absolute time, the fabric clock, both clocks in
``shift``, SLVT at no more than 28% of cells, and the drop shares. The module
names are ``toa_chain`` and ``toa_combiner`` in both.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop
synchronizer in its own domain. In ``test_mode`` the synchronized reset is taken
from the pin. All other flops reset synchronously.

The choice between the pin and the synchronizer is drawn in kit cells (an
inverter on ``test_mode`` and an AO22) that synthesis keeps, so with
``test_mode`` low the pin reaches nothing but the synchronizer's first stage.
In ``test_mode`` the core pin drives the partitions' ``rst_core_n`` directly.
Every ``cir_ready`` is then loaded low at the first core edge after the pin
falls, and may rise at the first core edge after it rises.

Core reset
~~~~~~~~~~

Let P be the first edge that samples ``rst_core_n`` low in the synchronizer.

* The synchronizer output, which is the partitions' ``rst_core_n`` port, is
  low from P + 1.
* Every ``cir_ready`` is loaded low at P + 2.
* The top's and each partition's reset register is loaded at P + 2, and every
  other core register takes its reset value at P + 3. ``res_valid`` is low
  from P + 3, the snapshot request is withdrawn, and the sequence number
  restarts at 0.

After release, with Q the first edge that samples ``rst_core_n`` high, core
registers run normally from Q + 3 and ``cir_ready`` rises at Q + 3.

Because the stream has no framing, a core reset alone requires the estimator
to hold every ``cir*_valid`` low from the assertion of ``rst_core_n`` until its
release, and to start each stream at beat 0 of a new NDP. Beats presented after
release wait for ``cir_ready``. The fabric domain keeps running through a core
reset.

The minimum core reset is 24 ``clk_core`` cycles with both clocks running. It
covers the synchronizer, the reset register, the clock gates' latches and two
edges at every gated register, and lets the fabric side see the withdrawn
snapshot request and drop its acknowledge before the core leaves reset.

Fabric reset
~~~~~~~~~~~~

Let P be the first fabric edge that samples ``rst_fabric_n`` low in its
synchronizer. The synchronizer output holds ``ahb_hreadyout`` low from P + 1,
and fabric registers take their reset values at P + 2, so no transfer
completes at or after the edge that clears them. A transfer that completes at
P + 1 is performed. A transfer caught by the reset is not performed. The staging and
committed calibration take their reset values, and a snapshot in flight is
discarded by the core and retried after release.

With Q the first fabric edge that samples ``rst_fabric_n`` high, the slave
leaves reset at Q + 2 with a two-cycle ERROR response, whether a transfer was in
its data phase or not. ``ahb_hresp`` is high with ``ahb_hreadyout`` low in the
cycle after Q + 2, and high with ``ahb_hreadyout`` high in the next cycle. The
address phase sampled at the end of that second cycle is accepted normally. A
master that had a transfer in its data phase sees it fail. A master with no
transfer in progress ignores the response. A bus samples an address phase at
the end of the first cycle, Q + 3, only while another slave's data phase
drives ``ahb_hready`` high. That transfer is handled as at any other edge,
IDLE and BUSY get the zero-wait OKAY, and the release ERROR ends after its
first cycle, on which no master waits.

A reset that begins during a two-cycle ERROR, the release ERROR included,
holds ``ahb_hreadyout`` low from P + 1 as well, so the master can see the
ERROR's first cycle without its second, and the transfer ends with the next
release ERROR.

The minimum fabric reset is 8 ``clk_fabric`` cycles. The core domain keeps
running through a fabric reset. A measurement whose snapshot was kept before
the reset uses it, and any other waits for a snapshot completed after release.

Calibration snapshot
--------------------

Calibration and the threshold scale are double-buffered in the fabric domain.
AHB writes go to the staging set. A commit (a write of 1 to ``CTRL.COMMIT``)
copies the staging set into the committed set. The snapshot copies the
committed set into core shadow registers once per measurement, so a
measurement never sees half of an update.

Core side
~~~~~~~~~

The core arms the snapshot at reset and at each start edge S. At the first edge
that samples any registered ``buf_start`` high while armed, and after the
acknowledge of the previous snapshot has fallen, it raises ``req`` and
disarms. ``req`` carries the sequence number of the next measurement, loaded
as ``req`` rises and held until the next request rises, through a core reset
too, so the fabric never samples it while it changes.

1. While ``req`` is high, the first edge that samples the synchronized
   acknowledge high loads the shadow registers from the committed set.
2. Three edges later, if the synchronized acknowledge is still sampled high, the
   snapshot is kept: the snapshot-valid flag is set and ``req`` is dropped.
   Otherwise the copy is discarded and step 1 repeats with ``req`` still high.
3. After ``req`` is dropped, the core waits for the synchronized acknowledge to
   fall before it can arm again.

The snapshot-valid flag is cleared at S.

Fabric side
~~~~~~~~~~~

``ack`` is a register loaded with the synchronized ``req`` at every fabric
edge. Both synchronizers reset with their own domain. The snapshot is in
progress while the synchronized ``req`` or ``ack`` is high. A write to
``CTRL`` in its data phase holds ``ahb_hreadyout`` low in every cycle in which
a snapshot is in progress, so a commit completes only at an edge that samples
both low, and the committed set is stable from the rise of ``ack`` until
``req`` is dropped. A commit therefore never completes at the edge at which
``ack`` rises. That edge records the request's sequence number in
``STATUS.COMMIT_SEQ`` if a commit is pending.

A commit completed before the first beat of a measurement is accepted always
applies to that measurement. A commit that completes after that beat applies
to that measurement or the next, and ``STATUS.COMMIT_SEQ`` tells which.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a wrapper, with the test
enable on ``scan_en``. The synchronized reset is ORed into every gate's enable,
so every gated register sees reset edges.

* The partition's datapath gate opens from the first read command and stays
  open while any read or pipeline stage holds a valid sample. While it is
  closed the datapath holds, so ``pwr_data`` changes at no edge after C + 12
  for the last read command loaded at edge C, except in reset.
* The partition's ingest gate is open in the ingest state.
* The top's history gate is open during the detection pass and its drain.

Scan
----

Every flop is on a scan chain. Chains never mix clock domains, hold at most
2,000 flops, and never end on a synchronizer's first stage. Each partition has
four chains, each of which ends at the top in one more scan flop of the top's
own. The top has three core chains and one fabric chain of its own.
In ``shift`` both clocks run at 100 MHz, ``test_mode`` and ``scan_en`` are high,
and no macro is enabled.

Revision 1
----------

Release 1.4 is revision 1 of the top in both speed grades, the first change of
the register interface since the RTL freeze. It is made in metal alone on
release 1.3's finished top layouts (see `Metal revision 1`_). The partitions
are those of release 1.3, unchanged. The change touches the AHB-Lite slave and
the register file only.

* Sub-word reads. A byte read at any address, or a halfword read at an even
  address, of a word that a word read may read is answered OKAY with zero wait
  states, with the whole 32-bit word on ``ahb_hrdata``. Like every read, it has
  no effect.
* The revision field. ``CONFIG`` gains bits 11:8 ``REVISION``, which reads 1.
  It read 0 in release 1.3. Each of its four bits must be built so that a later
  metal revision can set or clear it by re-tying one input, with no further
  spare cell.

Every other transfer that release 1.3 refuses is still refused with the
two-cycle ERROR response and no effect: writes of any size but a word,
transfers wider than a word, addresses not aligned to their size, unmapped
addresses and writes of read-only registers. The interface document gives the
outcome of every size, alignment and direction in both releases (AHB-Lite
slave). Everything else in this document holds for revision 1 as written: the
core's function, the result record, latency, throughput, the snapshot and
commit rules, the resets and every other response of the slave.

Revision 1 has sign-off levels of its own in each grade. The module is still
``toa_combiner``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Partition
     - Top, release 1.3
     - Top, revision 1
   * - 1.1 GHz
     - ``toa_chain``
     - ``toa_combiner``
     - ``toa_combiner_eco1``
   * - 1.2 GHz
     - ``toa_chain_1200``
     - ``toa_combiner_1200``
     - ``toa_combiner_1200_eco1``

The RTL, the reference model and the testbench of release 1.3 are not edited.
Revision 1's versions of them are made by applying patches to copies
(``make eco-sources``), so a later fix of a base file reaches both releases.

Release 1.6
~~~~~~~~~~~

Release 1.6 is a full mask set of both grades. ``toa_combiner`` and
``toa_combiner_1200`` are synthesized and laid out anew from revision 1's
patched RTL, as the derivative is, so revision 1's function is in the base
layers and ``CONFIG.REVISION`` reads 1. Every top keeps its spare groups
(see `Spare cells`_).

The field is now part of the read logic that synthesis built, so no bit can be
set or cleared by re-tying one input. The next metal change moves it with
spare gates, as revision 1 did (see `Metal revision 1`_): one AO22 beside each
bit's output buffer, fed by a decode of ``CONFIG`` in the data phase, from the
spare groups nearest the slave. That change sets the field to its own number
and has a sign-off level of its own, with a frozen check against release 1.6's
routed top.

The levels ``toa_combiner_eco1`` and ``toa_combiner_1200_eco1`` are release
1.4's. They are rebuilt from release 1.4's commit and are not signed off at
release 1.6.

Release 1.7
~~~~~~~~~~~

Release 1.7 is again a full mask set of both grades and of the derivative. It
repairs the slave's release ERROR (see `Fabric reset`_) and the request's
sequence number through a core reset (see `Core side`_), and its partitions are
closed with the SRAM's checks derated (see `Clocks`_). No register changes,
and ``CONFIG.REVISION`` still reads 1.

Floorplan
---------

Partition
~~~~~~~~~

The partition's width is set by its macro row. The eight macros (8.36 x 42 um,
pins on one long edge on M4) stand along the south edge in four facing pairs,
the west macro of each pair mirrored (MY) so that both pin edges face an 8 um
access channel with room for hold buffers. With 1.296 um between pairs and at
the sides, and a 1.08 um core margin, the die is 107.568 um wide. The height
follows from 52% starting utilization, counted as standard-cell plus macro
area over the core: 2,745 um2 of cells and 2,809 um2 of macros at N = 5 give
103.68 um. Every signal pin is on the north edge on M5: the impulse-response
pins on the west part, the command, calibration, status and power pins on the
east part, and ``clk_core`` at the middle, so it stands at the same place in
every mirrored copy. The datapath of segment 0 is placed over the west macros
and segment 1 over the east ones, with the power sum near the output pins.
Signals are routed on M2 to M6.

The partition's grid has M1 and M2 rails, M5 straps at 2.7 um and M6 straps at
5.4 um. The M6 straps are the supply pins. The M5 pitch gives three straps
over each macro, whose current enters through its M4 pins.

Top
~~~

The eight partitions stand in two rows of four. Column c holds chain c in the
south row and chain c + 4 in the north row. The north row is mirrored (MX, and
R180 in the east half) and the east half is mirrored (MY, R180), so every pin
edge faces the row channel and the output and command pins face the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Row channel
     - 11.88 um
     - Power, command and calibration buses to the spine, the clock trunk, and the stream buffers beside the partition pins. At most 12 um.
   * - Column channels 0-1 and 2-3
     - 6.0 um
     - Repeaters only
   * - Spine between columns 1 and 2
     - 38.448 um
     - The top's own cells at 35% density over the die height in the 1.1 GHz grade. The 1.2 GHz grade keeps this width, so both dies and all pins are the same
   * - South margin
     - 4.32 um
     - Rows for the input buffers of the south pins
   * - Die
     - 482.9 x 224.6 um
     - Four partitions, two channels and the spine across, two rows and the row channel up

The south edge carries the estimator buses in the order 0, 4, 1, 5, 2, 6, 3, 7
from the west on M7, with the result and AHB groups under the spine. Each
column's two buses run north on M7 over the south partition, which uses no
layer above M6. Clocks, resets and scan enter on the west edge on M6, at the
row channel. Signals are routed on M1 to M7. M8 and M9 carry a power mesh that
reaches the partitions' M6 pins through M7 straps. The drop analysis feeds each
rail from bumps at under 50 um, each a 16 um pad on the M9 straps, with a bump
row over each band of edge macros.

Static drop is shared as 0.8% inside a partition and 2.2% at the top, 3% per
rail in all, with 1.5 mW for each SRAM macro.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells on the base layers, so that a later change of
function or timing can be made in metal alone. They come in groups of 13
cells, all RVT, chosen for the small changes that metal fixes usually need
rather than for any one change.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a metal fix
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - A register, the design's own scan flop, already clocked and on a chain
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - Any two-input function with the inverters
   * - ``INVx1``
     - 2
     - Polarity, the most common fix
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - Delay for hold, and drive for a long or heavily loaded net
   * - ``AO22x1``
     - 1
     - A 2:1 select with one inverter, since the kit has no two-input mux
   * - ``XOR2x1``
     - 1
     - Compare, parity, and an inverter under control
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - An existing signal gated by an enable, in one stage
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - The group's constants, and a fix's own

The flop's clock pin is on ``clk_core`` and its scan enable on ``scan_en``. It
is stitched into the chains like every other flop, and only its D input is
tied, so a fix that uses it finds it clocked and testable. Spare flops are
sinks of the clock tree and count in every latency figure. The inputs of the
NAND2, NOR2, inverters and buffers are tied to the group's TIELO, and those of
the AO22, XOR2, AOI21 and OAI21 to its TIEHI, so no tie drives more than 12
inputs. Every output is left open. The gates and the tie nets are marked
dont-touch so that no repair sizes, moves or removes them.

A flow stage places the groups after the floorplan, before global placement,
and fixes them, so no later stage moves them. The stage reads the rows of the
floorplan, which already exclude the macro and partition keep-outs, and
merges rows of one extent into rectangles. Each rectangle is cut into the
fewest equal tiles whose centre lies within a radius R of every point of the
tile, and a group goes to the free place nearest each tile's centre, with two
sites between its cells for pin access and the top's placement padding. A
tile whose points all lie within R of a group already placed gets none. The
level's size sets R, so that the spares come to about 2% of its cells, and R
plus the group's own extent sets the stated distance.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (r08)
     - R
     - Groups
     - Spare cells
     - Where
     - Distance to a spare of every kind
   * - ``toa_chain``
     - 20,494
     - 12 um
     - 32
     - 416 (2.0%)
     - 24 over the macro row, 2 in each macro pin channel
     - 15 um
   * - ``toa_combiner``
     - 28,976
     - 20 um
     - 50
     - 650 (2.2%)
     - 12 in the spine, 13 in the row channel, 12 in the column channels, 13 in the south margin
     - 22 um

A group is 5.3 um of cells by one row, 1.43 um2. The partition's 32 groups
add 45.7 um2, and take its utilization from 0.519 at the floorplan to 0.523,
within the budget of 0.53. The spares are placed after the outline is derived,
so neither the partition's core height nor the top's spine, which is sized
from the top's own cells, counts them, and both outlines and all pins stay as
in release 1.2. Two strips of rows are narrower than the spare flop and hold
no group: the partition's 0.32 um strip east of its last macro and the top's
1.13 um west margin. They are left out of the distance figure.

Metal revision 1
~~~~~~~~~~~~~~~~

Revision 1 starts from release 1.3's routed top in each grade. One script,
``eco/revision1.tcl``, runs on each grade's finished base top (``make eco``).
It finds the nets it needs in that grade's own database: the AHB inputs by
their ports, followed through the input and hold buffers to the nets that feed
logic, the slave's ``register_index`` and ``response`` flops by name, and each
read data bit by the output buffer of its port. It adds, removes, moves and
resizes no cell, so the base layers, the outline, the pins and the clock
tree's cells are those of release 1.3, and the partitions are not touched.

The change is built from 24 spare gates of the five spare groups nearest the
slave's cells, and from those groups' tie cells.

* Sub-word reads take seven gates. The base logic refuses a transfer by a
  function of ``ahb_hsize`` and ``ahb_haddr[1:0]`` alone, so the change ties
  the base inputs of ``ahb_hsize`` to a word (3'b010) and of ``ahb_haddr[1]``
  to 0, through the nearest group's tie cells, and drives the base inputs of
  ``ahb_haddr[0]`` with the new refusal. That refusal is asserted for
  ``ahb_hsize[2]``, for 3'b011, for a misaligned halfword or word, and for a
  write of less than a word.
* ``CONFIG`` in the data phase takes thirteen gates, an AND of the ten
  ``register_index`` flops at 2 and the three ``response`` flops at a read. A
  flop output whose wire reaches V3 or above is taken behind its inverter
  instead, since a new branch of that wire could leave M3.
* Each ``REVISION`` bit is one AO22 beside the bit's output buffer. A1 takes
  the ``CONFIG`` decode, A2 is tied high for a one (bit 8) and low for a zero
  (bits 9 to 11), B1 takes the base read data and B2 is tied high. A later
  revision sets or clears a bit by re-tying its A2 alone.

Every spare input that the change frees stays tied through its group's tie
cell, and every spare output that it leaves unused stays open.

The change's own nets, and the nets that it touches, are routed on M2 and M3
with V1 into the spares' M1 pins and V2 between them. Only nets that lost a
connection lose their wires, and a net that only gained a sink keeps its
wire and gets a branch. Nets near the change whose wire lies below V3 are held
to M2 and M3 as well, so that a neighbour that the router moves to make way
stays below V3. No supply shape changes.

.. list-table::
   :header-rows: 1

   * - Layers
     - 1.1 GHz
     - 1.2 GHz
   * - Wire and vias of the change's nets
     - M1 to M3, V1, V2
     - M1 to M3, V1, V2
   * - Layers whose masks differ from release 1.3
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3, V3, M4
   * - Layers held to release 1.3 by the frozen check
     - V3 and every layer above
     - V4 and every layer above

At 1.2 GHz the router moved the V3 vias and M4 ends of four neighbouring nets
that had wire above M3, so that grade's masks differ on V3 and M4 as well
(run record r34).

Each revision 1 level's sign-off holds the layout to this with its frozen
check against release 1.3's routed top. Ports, placement, base layers, pins,
their order, the outline and the clock tree must match the start, as must
every layer in the last row above. The counts of cells added, removed, moved
and resized must each be 0. Spares used, connections cut and made, timing and
DRC are in run records r34 and r35.

Sizes and margins
-----------------

Setup uncertainty is 27.3 ps in ``func`` (3% of 0.909 ns) at 1.1 GHz, 25 ps
(3% of 0.833 ns) at 1.2 GHz and 300 ps in ``shift``. The partition's port
budgets follow from the top's floorplan. The impulse-response pins see the
top's 360 ps plus up to 100 ps of M7 wiring from the south edge to the row
channel, so they have 460 ps at 1.2 GHz. At 1.1 GHz they have 560 ps, since
that partition also serves the tall derivative, whose far rows add a repeater
in each channel crossed. Every other partition pin meets a top register
at the spine, whose clock-to-output and wiring take up to 250 ps. The scan
outputs get 650 ps. Each partition chain ends in a top scan flop in the row
channel near the west pins, so the wire of up to 430 um from an east partition
to that flop has a whole cycle.

Every minimum delay at the partition's pins is 0 ps, except at the scan
inputs in the 1.2 GHz grade, which count on at least 60 ps in both modes. Each
``scan_in`` reaches its partition from the top's west edge over the row
channel, most of them through 200 ps or more of repeated wire. With 0 ps the
partition adds hold buffers on those inputs that the top's functional paths
into the far column cannot afford at 0.833 ns. The top adds hold repair where
its own wire is shorter than 60 ps, and flat hold timing across the hierarchy
checks the budget in both modes.

Port budgets count from the mean clock latency of the registers, and the
partitions hold most of them. The top's tree is therefore built so that its
latency follows from the floorplan rather than from the placement. Each
clock's trunk runs from its west pin along the row channel to the middle of
the spine, with at most 125 um of wire between two of its buffers. There
``clk_core`` splits into a tap for the partitions' clock pins and a delay run
that feeds the taps of the top's registers and of the spare flops, and
``clk_fabric`` passes a delay run of its own. The tree builder works below the
taps only. The timer chooses the cells of each delay run so that the mean
latency of the registers behind it meets the clock's target latency,
``clock_core_latency`` and ``clock_fabric_latency`` in
``flow/toa_combiner/settings.tcl``. The targets are set on the clock tree
stage's placement estimates, so that sign-off's mean on the routed layout
comes out at the insertion delay that the hand-off and integration notes
publish.

The partitions' registers and those behind a clock gate are then brought to
the mean of the top's own. Each partition view states the mean latency of its
registers, and balance buffers ahead of each partition's clock pin and each
clock gate add the delay that is missing. At 1.2 GHz the partitions' registers
lie further behind their pins, so each partition pin may take two buffers in
series. The ECO stage tunes the delay runs and chooses the balance buffers'
cells again on the extracted wires. The top's run with the partition views and flat timing then
count the budgets from the same arrival.

Port registers
~~~~~~~~~~~~~~

The result and AHB pins stand on the south edge under the spine, and the
top's registers on these ports must stand near them wherever placement puts
the rest of the logic. With the spine one site wider, the 1.2 GHz top was
placed differently enough for ``res_data[23]`` to miss its output budget by
8.4 ps (r33). We therefore bound the Manhattan distance from each such
register to its pin.

A port's registers are those that its data reaches, or leaves from, through
the port buffer, repeaters and combinational cells without passing another
register. The fabric reset synchronizer is one of them, because it holds
``ahb_hreadyout`` low in reset. No register takes write data above bit 15,
the slave decodes only ``ahb_htrans[1]``, and read data above bit 16 is
always 0, so ``ahb_hwdata[31:16]``, ``ahb_htrans[0]`` and
``ahb_hrdata[31:17]`` have no register.

The time that a group leaves for logic and wire is its period, less the setup
uncertainty, the external delay, the skew that sign-off allows a port
register against the mean clock arrival (5% of the period), the register and
the port buffer. The cell figures come from the sign-off timing of release
1.3's tops at SS (r33): up to 117.7 ps from the clock to ``QN`` of
``SDFHx1`` on a port register's worst path (4.4 fF), up to 34.5 ps of setup,
59.1 ps for a ``BUFx2`` output buffer into the 10 fF load and 29.0 ps for a
``BUFx2`` input buffer into a short wire.

.. list-table:: Time for logic and wire at SS, ps
   :header-rows: 1

   * - Group
     - Grade
     - Period less uncertainty and external delay
     - Skew allowed
     - Register and port buffer
     - Left
   * - ``res_valid``, ``res_data``
     - 1.2 GHz
     - 358.0
     - 41.7
     - 176.8
     - 139.5
   * - ``res_valid``, ``res_data``
     - 1.1 GHz
     - 431.7
     - 45.5
     - 176.8
     - 209.4
   * - ``res_ready``
     - 1.2 GHz
     - 358.0
     - 41.7
     - 63.5
     - 252.8
   * - AHB outputs
     - both
     - 1,325.0
     - 125.0
     - 176.8
     - 1,023.2
   * - AHB inputs
     - both
     - 1,175.0
     - 125.0
     - 63.5
     - 986.5

A result output passes no logic between its register's inverter and the port
buffer, so all of its time goes to wire and repeaters. ``res_ready`` passes
51.4 ps of logic on its way to ``res_valid``. Its register stands 10.1 um from
the pin on release 1.3's 1.2 GHz layout, and hold repair padded that path with
154.4 ps of buffers, which still left 40.3 ps at sign-off. A longer wire would
stand in for that padding, so the bound is a longest distance only. The AHB
read select took 840.6 ps on its worst path at sign-off, which leaves
182.6 ps, and the worst AHB input path kept 635 ps of slack in the flow's
final timing of release 1.3's 1.2 GHz layout. The result outputs at 1.2 GHz
therefore bind.

The SS reports of the same runs, in both modes and grades, hold 14 stages of
repeated wire on the top's layers, each 46 to 170 um from one buffer to the
next with no other load. With its driving buffer, a stage took 0.39 to
0.88 ps/um. At the slowest, a ``BUFx2`` driving 58.6 um, the binding 139.5 ps
carry 158 um of wire. We bound the result groups' distances at 100 um, whose
wire takes 88 ps and leaves a margin of 51 ps at 1.2 GHz and 121 ps at
1.1 GHz. The margin is for a register that reaches its port buffer through
its inverter alone, with no repeater. On release 1.3's 1.2 GHz layout the register of
``res_data[12]`` stands 62.8 um from its pin and drives it that way, and it
met its budget with 88.0 ps to spare at sign-off.

The AHB groups are bounded at 700 um. Their time for logic and wire
(986.5 ps at the inputs and 1,023.2 ps at the outputs) would carry over
1,100 um of wire at 0.88 ps/um, which is more than any distance on either
die. The read select's logic takes most of it on the outputs, and sign-off
times that path with every other. A bound of 100 um would also refuse the
fabric reset synchronizer, which stood beyond it on every top built up to
release 1.5.

Right after global placement, before the scan chains are stitched and
before the next stage's repair, the flow places each result port's register
and its buffers in the first rows above the pin (``result_register_rows``),
so the result groups' distances no longer depend on where global placement
leaves the register. ``make check-port-registers`` traces every result and AHB port
through a top's final netlist, measures each register's distance in its final
layout and fails when one is over its group's bound, or when a port other
than those above has no register. The check is part of ``make checks``, which
``make signoff`` and ``make signoff-tall`` run on their tops. The distances
of release 1.6 are in r43.

Port paths
~~~~~~~~~~

Each port group of the top is held by what the floorplan and the flow place
on its path, so that a small change of placement moves it by less than its
margin. The table gives each group's path, its functional budget and its
margin in ``func`` at SS (setup) and FF (hold) on release 1.7's layouts
(r49). The margins are the flow's timer on sign-off's extraction with the
partition's sign-off views, which reads output ports some 20 to 55 ps below
sign-off (r42, r49). No port group holds a top's worst setup path at
sign-off in release 1.7: those lie inside the top's core logic, +85.8 ps
(1.1 GHz), +60.0 ps (1.2 GHz) and +33.6 ps (derivative). In ``shift`` every
port has the tester's 3 ns, every group keeps its functional hold figure,
since the paths are the same, and setup keeps at least 3.2 ns.

.. list-table:: Port paths of the top, margins in ps (SS setup / FF hold)
   :header-rows: 1

   * - Group
     - Path and what holds it
     - Budget
     - 1.1 GHz
     - 1.2 GHz
     - Derivative
   * - ``cir{k}_valid``, ``cir{k}_data``
     - Port buffer at the south edge, the other buffers in the row channel at the partition pin, a repeater in each channel crossed on the derivative's far rows, into the partition's 560 ps (1.1 GHz) or 460 ps (1.2 GHz) input budget
     - 360 ps input
     - +94.5 / +46.9
     - +73.5 / +25.6
     - +48.7 / +38.5
   * - ``cir{k}_ready``
     - From the partition pin back along the same channel to the south edge
     - 360 ps output
     - +96.8 / +107.4
     - +68.0 / +96.3
     - +63.9 / +112.2
   * - ``res_valid``, ``res_data``
     - Register, inverter and port buffer placed above the pin (Port registers)
     - 450 ps output
     - +131.3 / +59.9
     - +85.4 / +41.0
     - +181.0 / +41.2
   * - ``res_ready``
     - Port buffer to ``res_valid``'s register, within 20 um of the pin
     - 450 ps input
     - +146.7 / +33.5
     - +71.6 / +33.0
     - +68.5 / +59.7
   * - AHB inputs
     - Port buffers to the slave's and register file's registers in the spine, within 700 um
     - 1,250 ps input, fabric clock
     - +632.0 / +17.1
     - +635.7 / +18.4
     - +606.4 / +19.2
   * - AHB outputs
     - Read mux and port buffers, the fabric reset synchronizer for ``ahb_hreadyout``
     - 1,100 ps output, fabric clock
     - +224.5 / +78.4
     - +230.8 / +80.0
     - +238.9 / +82.7
   * - ``scan_in``
     - West pins along the row channel to a partition's scan input or a top scan flop
     - 360 ps input
     - +106.0 / +44.6
     - +88.7 / +26.5
     - +67.2 / +22.8
   * - Partition scan inputs
     - Part of ``scan_in``. The top's hold stage adds delay cells where hold falls short of a 15 ps margin at the flow's fast corner, over the partition's own minimum of 0 ps (1.1 GHz) or 60 ps (1.2 GHz)
     - as ``scan_in``
     - +106.0 / +44.6
     - +88.7 / +26.5
     - +67.2 / +55.3
   * - ``scan_out``
     - Top scan flop beside the west pins
     - 450 ps output
     - +181.7 / +47.4
     - +122.9 / +48.7
     - +173.2 / +38.5

Planned size
~~~~~~~~~~~~

The requirements estimated 25,000 cells a partition at N = 4 and 17,000 at the
top, about 217,000 placed cells in all. N was to be chosen from the first
synthesis plus what placement was predicted to add, which was five hold buffers
a macro input (64 x 42 x 5 = 13,440) and 10% for trees, ports and repair.
Synthesis gave 15,987 cells a partition at N = 4 and 18,736 at N = 5, and
19,384 at the top, which predicted about 177,000 and 201,000 placed cells. We
set N = 5, the nearest allowed value and also the largest.

The planned size is now the placed design of run r08 (commit 3d2ff04), counted
without taps and fill by ``make check-vt-mix``. We added no logic to reach a
size, and the limits' cell ceilings stay at twice the first estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - First estimate
     - Placed cells (r08)
     - Cause of the difference
   * - ``toa_chain``, each of eight
     - 25,000 at N = 4
     - 20,494 at N = 5
     - The interpolator splits every multiply into byte products summed by
       column, which synthesized smaller than estimated (r01 Sizing of the
       interpolator). The estimate's SRAM hold buffers, about 1,680 a
       partition, were not needed. With each macro pair on its own clock leaf,
       the clock tree and hold repair together added 308 cells (r03 Partition
       from placement to sign-off).
   * - ``toa_combiner``, own logic
     - 17,000
     - 28,976
     - Synthesis alone gave 19,384 cells (r01). The long wires of the
       482 um die then took port buffers, a second buffer for every estimator
       port in the row channel and repair buffers, for 26,609 placed cells
       (r04 Top placement on the designed floorplan). Hold repair in both
       modes added 1,664 more (r05 Top from placement to sign-off). The
       partitions' chain-end flops and clock-pin buffers, and the reset
       synchronizers' kept select cells, came later (r08, r09).
   * - All levels
     - 217,000
     - 192,928
     - Eight partitions of 20,494 and the top. The smaller partitions
       outweigh the larger top, so the design is 11.1% under the estimate
       with N at its largest allowed value.

Derivative
----------

``toa_combiner_tall`` is a derivative top for a tall, narrow slot of the chip
floorplan with the channel estimator south of it. It is revision 1's top
(module ``toa_combiner``, sub-word reads, ``CONFIG.REVISION`` reading 1),
synthesized and laid out anew from revision 1's RTL in the 1.1 GHz grade. It
holds the eight released ``toa_chain`` partitions of that grade byte for byte
(partition DEF MD5 f433425befdbfd204622d541ed5b4683) in two columns of four
rows, with the spine between the columns. Function, ports, latency,
throughput, clocks, resets, port budgets, the partition's budgets and the drop
shares are those of the top. The floorplan, the places of the pins, the bumps
and the clock trunk are its own, and are given here.

The layout is built with ``TOP_LEVEL=toa_combiner_tall``, which selects
``TOP_SHAPE=tall`` and the TALL DERIVATIVE block of the top's settings. Every
setting's default keeps the released layouts. Figures of the floorplan and of
the layout as built are release 1.6's, from run r44. The spine trials are
those of r38 and r44, and release 1.5's closure and sign-off are in r39.

Outline
~~~~~~~

The outline is derived from the partition's LEF (107.568 x 104.22 um) and the
top's own cells. Channels are rounded down to whole rows of 0.27 um. The
spine is rounded down to whole sites of 0.054 um and widened by one.

* Height: four partitions, two row channels, the channel between the SRAM
  edges and the south margin, 4 x 104.22 + 2 x 8.1 + 5.94 + 4.32 =
  443.34 um.
* Width: the west margin, two partitions and the spine, 2.16 + 2 x 107.568 +
  44.01 = 261.306 um.

The floorplan takes the spine's width as the largest of three terms:

* the top's own cells (3,020.3 um2 after synthesis) at 35% density over the
  derivative's height, 19.465 um
* the row of 136 result and AHB pins under the spine, two M7 tracks apart with
  1 um free at each end, 19.408 um
* the floor, ``spine_min_width``, which the derivative sets to 44 um

The floor is the largest, and the spine comes to 44.01 um after rounding.

In this outline the spine is the only way up the die for the top's own logic,
between the south pins, the row channels and the far rows. Its cuts hold up to
2,639 nets. On the released top the widest cut holds 2,478 nets, but they pass
through some 50 um of spine and column channels together. The trials of r38
laid out the derivative at seven spine widths. Those of r44 tried 40 and 44 um
again with release 1.6's flow, in which every stage times on its own wires.
Each was judged on a global route of its placed database and, where it got
that far, on the route and ECO stages:

.. list-table::
   :header-rows: 1

   * - Spine
     - Run
     - Trial
     - Outcome
   * - 20 um
     - r38
     - The released floor, just over the density width, with the first
       chain-to-row assignment and an 11.88 um middle channel
     - 125,864 gcell edges of overflow at the route stage. The logic's cut
       needs twice the spine's vertical tracks
   * - 26.4 um
     - r38
     - The widest that kept the area goal, placement densities 0.45 to 0.95
     - Overflow of 58,605 to 78,529, and 202,089 with the coefficient
       registers held in the spine's upper end
   * - 32.6 um
     - r38
     - The widest within the width bound, with 5.94 um channels, densities
       0.65 and 0.8 and stronger cell inflation for routability
     - Overflow of 11,716 to 28,414
   * - 38 um
     - r38
     - The present chain-to-row assignment and 8.1 um row channels, density 0.8
     - Overflow of 1, with the logic packed at 68 to 70% into the spine beside
       rows 0 and 1
   * - 40 um
     - r38
     - The same at density 0.8, then densities 0.65 to 0.75 or a partial
       blockage that held the spine to 45 or 55%
     - At 0.8 no overflow, but detailed routing left 16,608 violations.
       Spread over the spine's height, the logic took 1,588 hold buffers near
       the middle. The route stage refused these layouts (3,973 to 4,300 nets
       across 4,646 tracks beside row 1), and detailed routing left 10,444
       violations
   * - 40 um
     - r44
     - Release 1.6's flow, density 0.65
     - Overflow of 2 gcell edges, 1 after the route stage's repair, and
       detailed routing left 15,347 violations. The spine's east edge beside
       rows 1 and 2 (x = 145.9 to 150.5 um, y = 155 to 210 um) uses 96 to 98%
       of its vertical tracks, and 7.7% of the gcells outside the partitions
       use 90% or more of theirs, against 3.1% at 44 um
   * - 44 um
     - r38
     - Density 0.65, with every stage reading the constraints before the
       wires
     - Routed with no violation and met timing, but the ECO stage left 23 pins
       near the spine's middle over the slew limit (up to 0.60 ns against
       0.32 ns). Timed that way, the flow read the far rows' paths
       pessimistically and its repair chased them. Every further repair there
       left detailed routing with 1,583 to 8,310 violations
   * - 44 um
     - r44
     - Release 1.6's flow, density 0.65
     - No overflow, with the worst vertical gcells at 92 to 93% beside row 1
       and along the spine's east edge. Routed with no violation, and the ECO
       stage's two slew rounds left no pin over its slew limit. The flow's
       final setup is +11.7 ps at SS and its hold +15.6 ps at FF
   * - 48 um
     - r38
     - Density 0.65
     - Routed with no violation, no pin over its slew limit after the ECO
       stage, and the flow's final setup at +43.0 ps. This was release 1.5's
       layout

The floor is therefore 44 um, the narrowest spine tried that routes. No
width between 40 and 44 um was tried. The die is 261.306 x 443.34 um,
115,847 um2. This misses the derivative's area goal of 110,000 um2 by 5.3%
and the width bound of 250 um by 11.3 um. Neither bound is relaxed, and both
misses stay open.

Placement keeps the released density of 0.65, with no blockage over the spine.
Global placement tends to gather the spine's logic in its lower half, next to
the result and AHB pins. At density 0.8 this packed the spine beside rows 0
and 1 too densely for detailed routing, and spreading the logic over the
spine's height with lower densities or a partial blockage did not route either
(the 40 um trials above). At 44 um the released density routes.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Row channels 0-1 and 2-3
     - 8.1 um
     - The partitions' pin edges face them. They hold the pin buffers, the stream buffers beside the partition pins, the command, calibration and power nets to the spine, and in channel 0-1 the first repeater of each far-row estimator bus. At most 12 um
   * - Channel between rows 1 and 2
     - 5.94 um
     - Between the SRAM edges. It holds the second repeater of each far-row estimator bus, both clock trunks, and the west pins at the die's mid-height
   * - Spine
     - 44.01 um
     - The routing floor, over the density width and the pin row. It is 43.992 um between the placed partitions (see `Chains by row`_)
   * - West margin
     - 2.16 um
     - Room for the west pins
   * - South margin
     - 4.32 um
     - Rows for the buffers of the south pins
   * - Die
     - 261.306 x 443.34 um
     - West margin, two partitions and the spine across; the south margin, four rows and three channels up

Chains by row
~~~~~~~~~~~~~

Rows count from the south. Row 1 is mirrored (MX, and R180 in the east
column) so that rows 0 and 1 turn their pin edges to the channel between them.
Rows 2 and 3 repeat the pattern, so rows 1 and 2 face each other with their
SRAM edges. The east column is mirrored (MY, R180), so the command and power
pins of every partition face the spine.

The floorplan sets the east column at x = 153.738 um, and placing the
partitions moves it 0.018 um west so that their M5 pins stand on the top's M5
tracks. The layout (final DEF) therefore has the east column at 153.72 um, a
spine of 43.992 um between the partitions' edges and 0.018 um free east of
the column. The south pins are placed from the floorplan's figure, so the
pins under the spine end 1.128 um and those under the east column start
1.24 um from the east partitions' west edge.

.. list-table::
   :header-rows: 1

   * - Row
     - y
     - West column, x = 2.16 um
     - East column, x = 153.72 um
   * - 0
     - 4.32 um
     - chain 0, R0
     - chain 2, MY
   * - 1
     - 116.64 um
     - chain 1, MX
     - chain 3, R180
   * - 2
     - 226.8 um
     - chain 4, R0
     - chain 6, MY
   * - 3
     - 339.12 um
     - chain 5, MX
     - chain 7, R180

Each row pair holds the two chains whose powers the adder tree sums first
(0 + 1, 2 + 3, 4 + 5 and 6 + 7), facing each other across one row channel, and
each half of the die holds one quad (0 to 3 in the south, 4 to 7 in the
north). The power buses of a pair thus meet in the channel that their pins
face, and the sums of the two quads meet in the spine.

The design review of the derivative's plan (T2) asked for the far rows to go
to the chains whose buses already stand over their impulse-response pins,
which are chains 0, 4, 3 and 7. We tried that assignment first and departed from it. It puts the partners
of every first pair 230 um apart, and the pair sums missed by up to 135 ps at
placement (r38). With the pairs kept together the far rows hold chains 4 to 7.
Chains 4 and 7 still have their buses over their pins. The buses of chains 5
and 6 stand over the other half of their partitions and jog some 55 um to
reach their pins.

Pins
~~~~

The pins follow the data flow as on the released top. The south edge carries
every wide interface on M7, two tracks apart, in the channel estimator's
order:

* Under the west column, its span (1 um in from each partition edge) is cut
  into four equal parts for the buses of chains 0, 4, 1 and 5, from the west.
* Under the east column, the same for chains 2, 6, 3 and 7.
* Under the spine, the 136 result and AHB pins, in the order of the released
  top.
* Within each estimator bus, ``cir{k}_valid`` is at the west end, then
  ``cir{k}_data[0]`` to ``[63]``, and ``cir{k}_ready`` at the east end.

The west edge carries ``clk_core`` and ``clk_fabric`` on M6 at the middle of
the channel between rows 1 and 2, each with four free tracks on either side.
The resets, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` stand
around them, two tracks apart. The interface gives every group's place.

Each estimator bus to rows 0 and 1 keeps the released top's scheme: a port
buffer at the south edge and repair's buffers in the row channel beside the
partition pin, with the net between them left to cross the south partition on
M7. A bus to rows 2 and 3 instead takes two ``BUFx12f`` repeaters at its
partition pin's x, one in the channel of rows 0 and 1 and one in the channel
between rows 1 and 2, so that no wire runs over more than one partition.
Repair's buffers between the far channel and the pin would only stand in
series with these and are removed. The far buses run some 331 to 339 um from
the south edge, against about 171 um for the released top's, and are the
derivative's binding paths. Every ``cir4`` to ``cir7`` path was judged at
placement (r38) and at sign-off (r39) on release 1.5's layout, and is judged
again by release 1.6's sign-off (r47).

Placement timing
~~~~~~~~~~~~~~~~

Before the tree is built the clocks are ideal, and the timer puts a
partition's clock pin its view's clock tree path ahead of the top's registers
(151 ps early and 198 ps late at SS). The built tree puts the pins elsewhere.
Placement is therefore timed with the partitions' clock pins at the arrival
that the released top's tree gave them against its registers' mean, -201.0 ps
early and -167.6 ps late at SS on the flow's extraction. After the clock tree
stage the boundary is reported again on a trial global route, path by path at
the partition pins. Both readings go into the records (r38, r39).

Clock
~~~~~

The clock tree stage builds the trunks as on the released top, but along the
channel between rows 1 and 2. Each clock's trunk runs east from its west pin
to the hub at the spine's middle (x = 131.724 um, and y = 223.504 um for
``clk_core``, about the die's mid-height), with at most 125 um of wire between
two of its buffers. At the hub ``clk_core`` splits into the partitions' tap,
the delay run to the top's registers and the spare flops' tap, and
``clk_fabric`` passes its own delay run, as described in `Sizes and
margins`_. Every partition's clock pin lies within 191.5 um (Manhattan) of
the hub, where a hub in the first row channel would leave the far rows' pins
some 300 um away. Sign-off measures the insertion delays (release 1.6's in
r47), and the integration note publishes them.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the released top's: M1 and M2 rails, M5 and M6 straps over the
spine, channels and margins, M7 straps over the whole die that take the
partitions' M6 supply pins, and the M8 and M9 mesh. Static drop keeps the
released shares: 0.8% inside a partition and 2.2% at the top, 3% per rail
summed over both levels.

Each partition's SRAMs stand along its edge away from the pins, so the
derivative has four SRAM bands, at the south and north edges and on both
sides of the channel between rows 1 and 2. A bump row stands over the middle
of each band (y = 25.32, 199.86, 247.8 and 422.34 um). Between neighbouring
bands the rows are spread evenly, at most 25 um apart, which gives 17 rows
(24.93 um apart between the outer and inner bands, 23.97 um between the inner
two). Eleven columns stand 24.93 um apart. Neighbouring bumps alternate
between the rails, 94 on ``VDD`` and 93 on ``VSS``, each a 16 um pad on the M9
straps. These are the bump script's figures on the r38 floorplan.

Later metal revisions
~~~~~~~~~~~~~~~~~~~~~

The derivative is synthesized from revision 1's RTL, so ``CONFIG.REVISION``
is part of the read logic that synthesis built, not four spare AO22s as on
revision 1's tops, and no bit can be set or cleared by re-tying one input. A
later metal revision of the derivative changes the field with spare gates, as
revision 1 did (see `Metal revision 1`_): one AO22 beside each bit's output
buffer, fed by a decode of ``CONFIG`` in the data phase, from the spare groups
nearest the slave. The derivative carries 56 spare groups of the kinds in
`Spare cells`_. Such a revision sets the field to its own number and has a
sign-off level of its own, with a frozen check against the derivative's
routed top.
