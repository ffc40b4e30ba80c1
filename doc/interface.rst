Interface
=========

The block has two levels. ``toa_combiner`` is the top that chip integration
instantiates. ``toa_chain`` is the chain partition, hardened once and placed
eight times inside the top. Every port below is active high unless its name
ends in ``_n``. Widths are in bits.

Release 1.4 is metal revision 1 of the top in both speed grades. Its ports are
those of release 1.3. It differs from release 1.3 only in how the AHB-Lite
slave answers byte and halfword reads and in one new field of ``CONFIG``, and
both are given below beside release 1.3. The partition is the same in both
releases.

Release 1.6 is a full mask set with revision 1's interface in the base layers
of both grades and of the tall derivative. Its ports and the wide tops' pins
are those of release 1.4. Release 1.7 is again a full mask set of both grades
and of the derivative, with release 1.6's ports and pins.

Every statement below for revision 1 holds for releases 1.4, 1.6 and 1.7 but
one. Releases up to 1.6 answer a transfer sampled in the first cycle of the
release ERROR with a one-cycle ERROR. Release 1.7 handles it as at any other
edge.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.1 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 400 MHz in ``func``, 100 MHz in ``shift``, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: resets taken from the pins, clock gates transparent to ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable
   * - ``scan_in[35:0]``
     - in
     - 36
     - both
     - Scan chain inputs: bits 4k to 4k+3 for chain partition k, 32 to 34 for the top's core chains, 35 for the top's fabric chain
   * - ``scan_out[35:0]``
     - out
     - 36
     - both
     - Scan chain outputs, numbered as ``scan_in``
   * - ``cir{k}_valid``, k = 0 to 7
     - in
     - 1
     - core
     - Impulse-response beat valid, chain k
   * - ``cir{k}_data[63:0]``
     - in
     - 64
     - core
     - Impulse-response beat: bits 31:0 tap 2j, bits 63:32 tap 2j+1
   * - ``cir{k}_ready``
     - out
     - 1
     - core
     - Chain k accepts a beat
   * - ``res_valid``
     - out
     - 1
     - core
     - Result record valid
   * - ``res_data[47:0]``
     - out
     - 48
     - core
     - Result record
   * - ``res_ready``
     - in
     - 1
     - core
     - Result record taken
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - fabric
     - Byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - fabric
     - Transfer size. Release 1.3 accepts word transfers only, and revision 1 also byte and halfword reads
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus ready
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - Slave response, 1 for ERROR

Pins of the tall derivative
---------------------------

``toa_combiner_tall`` has the ports of the top above, with the same names,
widths, clocks and functions, and revision 1's register interface. Only the
places of its pins differ. The table gives each group's edge, layer and span
as pin centres in um from the die's south-west corner, on a die of 261.306 x
443.34 um with a 44 um spine, read from the final layout of run r44. South
pins stand two M7 tracks (0.128 um) apart or more, and west pins two M6
tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Group
     - Edge
     - Layer
     - Span and order
   * - ``cir0_*``
     - south
     - M7
     - x = 3.344 to 29.328
   * - ``cir4_*``
     - south
     - M7
     - x = 29.776 to 55.760
   * - ``cir1_*``
     - south
     - M7
     - x = 56.144 to 82.128
   * - ``cir5_*``
     - south
     - M7
     - x = 82.512 to 108.560
   * - ``res_valid``, ``res_data[47:0]``, ``res_ready``
     - south
     - M7
     - x = 110.864 to 126.032
   * - AHB-Lite, ``ahb_hsel`` to ``ahb_hresp``
     - south
     - M7
     - x = 126.352 to 152.592
   * - ``cir2_*``
     - south
     - M7
     - x = 154.960 to 180.944
   * - ``cir6_*``
     - south
     - M7
     - x = 181.328 to 207.312
   * - ``cir3_*``
     - south
     - M7
     - x = 207.696 to 233.744
   * - ``cir7_*``
     - south
     - M7
     - x = 234.128 to 260.112
   * - ``scan_in[33:0]``
     - west
     - M6
     - y = 218.448 (bit 33) to 222.672 (bit 0)
   * - ``scan_en``, ``test_mode``, ``rst_fabric_n``, ``rst_core_n``
     - west
     - M6
     - y = 222.800 to 223.184, in that order
   * - ``clk_core``, ``clk_fabric``
     - west
     - M6
     - y = 223.504 and 224.144, four free tracks on each side
   * - ``scan_in[35:34]``, ``scan_out[35:0]``
     - west
     - M6
     - y = 224.464 (``scan_in[34]``) to 229.200 (``scan_out[35]``), in bit order

Each estimator group runs ``cir{k}_valid``, ``cir{k}_data[0]`` to ``[63]`` and
``cir{k}_ready`` from the west. The result group runs ``res_valid``,
``res_data[0]`` to ``[47]`` and ``res_ready``, and the AHB-Lite group
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout`` and
``ahb_hresp``, each bus from bit 0. The west pins stand at the channel
between partition rows 1 and 2, about the die's mid-height.

Partition ports
---------------

Every partition port is on ``clk_core``. Every input is registered at the
partition boundary, and every output comes from a register, with the one
exception noted for ``cir_valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronized core reset from the top, active low (the top's ``rst_core_n`` pin in test mode)
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - Scan chain outputs
   * - ``cir_valid``
     - in
     - 1
     - Beat valid. It meets ``cir_ready`` in one gate ahead of its first register.
   * - ``cir_data[63:0]``
     - in
     - 64
     - Beat data
   * - ``cir_ready``
     - out
     - 1
     - Beat accepted when high together with ``cir_valid``
   * - ``buf_start``
     - out
     - 1
     - High for one cycle after beat 0 of a measurement is accepted
   * - ``buf_full``
     - out
     - 1
     - All 1,024 beats are written and the buffers hold a measurement
   * - ``buf_release``
     - in
     - 1
     - One-cycle pulse: the buffers are free for the next ingest
   * - ``cmd_valid``
     - in
     - 1
     - Read command valid
   * - ``cmd_tap[9:0]``
     - in
     - 10
     - Logical tap index of the read, before the chain offset
   * - ``cal_we``
     - in
     - 1
     - Calibration write enable
   * - ``cal_addr[2:0]``
     - in
     - 3
     - Calibration word: 0 offset, 1 + i coefficient i
   * - ``cal_data[15:0]``
     - in
     - 16
     - Calibration data
   * - ``pwr_data[32:0]``
     - out
     - 33
     - Chain power of both segments, loaded nine edges after the macro read, which is eleven edges after the edge that samples ``cmd_valid``. The top tags the samples itself, since every read gives one. Between passes it holds its last value.

Impulse-response streams
------------------------

Each chain's stream is a valid/ready interface on ``clk_core``. A beat moves at
an edge that samples ``cir{k}_valid`` and ``cir{k}_ready`` high. The estimator
may raise ``cir{k}_valid`` at any time and must hold the beat until it is
taken. ``cir{k}_ready`` is high while chain k's buffers are being filled and
fewer than 1,024 beats have been taken, and low otherwise, during a core reset
and until the buffers are released by the detection pass. The chains fill
independently. The stream has no framing, so after a core reset each stream
must restart at beat 0 of a new NDP, with ``cir{k}_valid`` held low from the
assertion of ``rst_core_n`` until its release.

Result port
-----------

``res_valid`` rises when a record is loaded and stays high, with
``res_data`` stable, until an edge samples ``res_ready`` high. A record is
never dropped or overwritten, except by a core reset. While a record waits, the next measurement's
detection pass does not start, so its buffers stay full and the chains'
``cir{k}_ready`` stay low. ``res_ready`` may be held high.

AHB-Lite slave
--------------

The slave decodes the word address ``ahb_haddr[11:2]`` and checks
``ahb_haddr[1:0]`` against the transfer size. The address phase is registered
at a fabric edge that samples ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY response. A mapped word is a word that the register map lists.
``CTRL`` is one, and a read of it returns 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Release 1.3
     - Revision 1
   * - Word read of a mapped word
     - OKAY, zero wait states
     - As release 1.3
   * - Byte read at any address, or halfword read at an even address, of a
       mapped word
     - ERROR (two cycles), no effect
     - OKAY, zero wait states, the whole word on ``ahb_hrdata``
   * - Word write of a read-write register
     - OKAY, zero wait states, written at the end of the data phase
     - As release 1.3
   * - Word write of ``CTRL`` while no snapshot is in progress
     - OKAY, zero wait states
     - As release 1.3
   * - Word write of ``CTRL`` while a snapshot is in progress
     - ``ahb_hreadyout`` low until the snapshot ends, then OKAY
     - As release 1.3
   * - Write of a size other than word, transfer wider than a word, address
       not aligned to its size, unmapped address, or write of a read-only
       register
     - ERROR (two cycles), no effect
     - As release 1.3
   * - First transfer cycle after a fabric reset releases
     - As revision 1
     - ERROR (two cycles) for a transfer in its data phase; a transfer sampled
       in its first cycle, which only another slave's data phase allows, is
       handled as at any other edge, see the specification's Resets section

A read has no effect on any register in either release. A sub-word read
returns the same 32 bits as a word read of its word would in the same cycle,
and the master takes the byte lanes of its transfer from them. A byte read of
0x009 on a little-endian bus therefore finds ``CONFIG.REVISION`` in bits 3:0 of
its lane (``ahb_hrdata[11:8]``).

Size and alignment
~~~~~~~~~~~~~~~~~~

The table gives the response to every size, alignment and direction of a
transfer to a mapped word that the direction may access. An unmapped word,
and a write of ``STATUS`` or ``CONFIG``, get ERROR (two cycles) with no effect
at every size and alignment in both releases. ERROR is always the two-cycle
response with no effect, and OKAY has zero wait states, except for the commit
wait of a ``CTRL`` write.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Direction
     - ``ahb_hsize``
     - ``ahb_haddr[1:0]``
     - Release 1.3
     - Revision 1
   * - Read
     - 3'b000 (byte)
     - any
     - ERROR
     - OKAY
   * - Read
     - 3'b001 (halfword)
     - 2'b00 or 2'b10
     - ERROR
     - OKAY
   * - Read
     - 3'b001 (halfword)
     - 2'b01 or 2'b11
     - ERROR
     - ERROR
   * - Read
     - 3'b010 (word)
     - 2'b00
     - OKAY
     - OKAY
   * - Read
     - 3'b010 (word)
     - 2'b01, 2'b10 or 2'b11
     - ERROR
     - ERROR
   * - Read
     - 3'b011, or 3'b1xx
     - any
     - ERROR
     - ERROR
   * - Write
     - 3'b000 or 3'b001
     - any
     - ERROR
     - ERROR
   * - Write
     - 3'b010 (word)
     - 2'b00
     - OKAY
     - OKAY
   * - Write
     - 3'b010 (word)
     - 2'b01, 2'b10 or 2'b11
     - ERROR
     - ERROR
   * - Write
     - 3'b011, or 3'b1xx
     - any
     - ERROR
     - ERROR

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Bits not listed read 0 and ignore writes. Reads of
calibration registers return the staging set. The map is the same in both
releases except for ``CONFIG.REVISION``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 18 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``COMMIT``: writing 1 copies the staging set into the committed set. Reads return 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 ``COMMIT_SEQ``: sequence number of the first measurement that used the last commit. Bit 16 ``COMMIT_PENDING``: a commit has not yet been taken by a snapshot.
   * - 0x008
     - ``CONFIG``
     - RO
     - N in release 1.3, 0x100 + N in revision 1
     - bits 2:0 ``INTERP_TAPS``. Bits 11:8 ``REVISION``: 0 in release 1.3, 1 in revision 1.
   * - 0x00C
     - ``SCALE``
     - RW
     - 0x0400
     - bits 15:0 threshold scale, unsigned Q8.8 (reset value 4.0)
   * - 0x100 + 0x20 k
     - ``OFFSET[k]``, k = 0 to 7
     - RW
     - 0
     - bits 9:0 tap offset of chain k
   * - 0x104 + 0x20 k + 4 i
     - ``COEF[k][i]``, i = 0 to N - 1
     - RW
     - 0x4000 for i = K0, else 0
     - bits 15:0 coefficient i of chain k, signed Q2.14

``CONFIG`` holds constants, and its reset value is the value that it always
reads. A driver that runs on both releases reads ``REVISION`` with a word read,
because release 1.3 refuses a byte or halfword read.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 1 a byte or halfword read takes part in every case below exactly
as a word read of the same word does.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit and snapshot
     - A ``CTRL`` write meeting a snapshot in progress waits until the snapshot ends, and its commit is taken by the next snapshot.
   * - Read right after a write of the same register
     - Returns the new value.
   * - Staging write during a snapshot
     - Performed at once. It reaches a measurement only through a later commit.
   * - Two commits before a snapshot
     - The second overwrites the committed set. ``COMMIT_SEQ`` names the measurement that used the second.
   * - Fabric reset during a transfer
     - A transfer that completes before ``ahb_hreadyout`` falls is performed. One still in its data phase is not performed and ends with the ERROR response after release.
   * - Fabric reset during a snapshot
     - The core discards the copy and requests again after release. The measurement waits for that snapshot and uses the reset calibration unless software commits again first.
   * - Core reset during a snapshot
     - The request is withdrawn. ``COMMIT_SEQ`` may name a measurement that the reset cancelled, and the next snapshot takes the same committed set.
   * - Core reset during ingest, passes or fit
     - The measurement is abandoned, no record is given, and the sequence number restarts at 0.
   * - Record waiting on ``res_ready``
     - The next detection pass waits, then its buffers, then ``cir{k}_ready``.
