Memory map
==========

Each chain partition keeps the impulse response of one ranging NDP in two
logical tap buffers, one for each 80 MHz segment. A buffer holds 1,024 taps of
32 bits (I in bits 15:0, Q in bits 31:16). In the original design a buffer was
two 256x64 macros holding one beat per word. We rebuilt every buffer from the
memory release's ``fakeram7_256x32`` single-port macro (256 words of 32 bits,
8,192 bits), so each old macro became two macros, one for each half of the old
word, at the same address. The partition therefore holds eight macros, and the
top, which places the partition eight times, holds 64.

Logical buffers
---------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Wrapper in ``toa_chain``
     - Beats
     - Words
     - Taps
     - Macros
   * - Segment 0
     - ``u_segment0_buffer``
     - 0 to 511
     - 0 to 511
     - 0 to 1023
     - 4
   * - Segment 1
     - ``u_segment1_buffer``
     - 512 to 1023
     - 0 to 511
     - 0 to 1023
     - 4

A buffer word is one beat of 64 bits. Beat b of a measurement goes to segment
b[9] and word j = b[8:0] of that segment's buffer, and carries taps 2j (bits
31:0, the low half) and 2j + 1 (bits 63:32, the high half). Words 0 to 255 form
bank 0, which was the first of the two old macros, and words 256 to 511 bank 1.
Tap t of a segment is therefore held in bank t[9] and word half t[0], at macro
address t[8:1], which is the word index modulo 256.

A beat is written in one cycle into both macros of one bank at the same
address. A read takes one tap from one macro, chosen by bank and word half
after the chain's offset is added to the tap index modulo 1024. The select of
the four read words stays in the cycle of the macro read, so the rebank adds no
read cycle. Only the accessed macros have ``ce_in`` high, and no macro is
enabled in scan shift. Every write drives ``we_in`` on all four macros of a
buffer, and only the enabled pair stores.

Macros of the partition
-----------------------

Synthesis flattens the wrappers, so a macro keeps its RTL path as one escaped
name with dots in both the synthesized and the final netlist of ``toa_chain``
(``\u_segment0_buffer.u_bank0_even.u_macro``). The names below are written
without the escape.

.. list-table::
   :header-rows: 1

   * - Instance in ``toa_chain``
     - Master
     - Buffer
     - Bank
     - Word half
     - Words
     - Taps
     - Data bits
   * - ``u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - Segment 0
     - 0
     - low
     - 0 to 255
     - 0, 2 .. 510
     - ``cir_data[31:0]``
   * - ``u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - Segment 0
     - 0
     - high
     - 0 to 255
     - 1, 3 .. 511
     - ``cir_data[63:32]``
   * - ``u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - Segment 0
     - 1
     - low
     - 256 to 511
     - 512, 514 .. 1022
     - ``cir_data[31:0]``
   * - ``u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - Segment 0
     - 1
     - high
     - 256 to 511
     - 513, 515 .. 1023
     - ``cir_data[63:32]``
   * - ``u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - Segment 1
     - 0
     - low
     - 0 to 255
     - 0, 2 .. 510
     - ``cir_data[31:0]``
   * - ``u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - Segment 1
     - 0
     - high
     - 0 to 255
     - 1, 3 .. 511
     - ``cir_data[63:32]``
   * - ``u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - Segment 1
     - 1
     - low
     - 256 to 511
     - 512, 514 .. 1022
     - ``cir_data[31:0]``
   * - ``u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - Segment 1
     - 1
     - high
     - 256 to 511
     - 513, 515 .. 1023
     - ``cir_data[63:32]``

Macros of the top
-----------------

``toa_combiner`` instantiates the partition eight times as ``u_chain_0`` to
``u_chain_7``, and chain k takes the stream ``cir{k}``. A macro's path at the
top is the partition instance and the name inside the partition, joined by a
slash. The top's own logic holds no macro.

.. list-table::
   :header-rows: 1

   * - Instance in ``toa_combiner``
     - Master
     - Chain
     - Buffer
     - Bank
     - Word half
   * - ``u_chain_0/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 0
     - 0
     - low
   * - ``u_chain_0/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 0
     - 0
     - high
   * - ``u_chain_0/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 0
     - 1
     - low
   * - ``u_chain_0/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 0
     - 1
     - high
   * - ``u_chain_0/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 1
     - 0
     - low
   * - ``u_chain_0/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 1
     - 0
     - high
   * - ``u_chain_0/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 1
     - 1
     - low
   * - ``u_chain_0/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 0
     - Segment 1
     - 1
     - high
   * - ``u_chain_1/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 0
     - 0
     - low
   * - ``u_chain_1/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 0
     - 0
     - high
   * - ``u_chain_1/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 0
     - 1
     - low
   * - ``u_chain_1/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 0
     - 1
     - high
   * - ``u_chain_1/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 1
     - 0
     - low
   * - ``u_chain_1/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 1
     - 0
     - high
   * - ``u_chain_1/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 1
     - 1
     - low
   * - ``u_chain_1/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 1
     - Segment 1
     - 1
     - high
   * - ``u_chain_2/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 0
     - 0
     - low
   * - ``u_chain_2/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 0
     - 0
     - high
   * - ``u_chain_2/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 0
     - 1
     - low
   * - ``u_chain_2/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 0
     - 1
     - high
   * - ``u_chain_2/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 1
     - 0
     - low
   * - ``u_chain_2/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 1
     - 0
     - high
   * - ``u_chain_2/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 1
     - 1
     - low
   * - ``u_chain_2/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 2
     - Segment 1
     - 1
     - high
   * - ``u_chain_3/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 0
     - 0
     - low
   * - ``u_chain_3/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 0
     - 0
     - high
   * - ``u_chain_3/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 0
     - 1
     - low
   * - ``u_chain_3/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 0
     - 1
     - high
   * - ``u_chain_3/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 1
     - 0
     - low
   * - ``u_chain_3/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 1
     - 0
     - high
   * - ``u_chain_3/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 1
     - 1
     - low
   * - ``u_chain_3/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 3
     - Segment 1
     - 1
     - high
   * - ``u_chain_4/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 0
     - 0
     - low
   * - ``u_chain_4/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 0
     - 0
     - high
   * - ``u_chain_4/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 0
     - 1
     - low
   * - ``u_chain_4/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 0
     - 1
     - high
   * - ``u_chain_4/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 1
     - 0
     - low
   * - ``u_chain_4/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 1
     - 0
     - high
   * - ``u_chain_4/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 1
     - 1
     - low
   * - ``u_chain_4/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 4
     - Segment 1
     - 1
     - high
   * - ``u_chain_5/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 0
     - 0
     - low
   * - ``u_chain_5/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 0
     - 0
     - high
   * - ``u_chain_5/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 0
     - 1
     - low
   * - ``u_chain_5/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 0
     - 1
     - high
   * - ``u_chain_5/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 1
     - 0
     - low
   * - ``u_chain_5/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 1
     - 0
     - high
   * - ``u_chain_5/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 1
     - 1
     - low
   * - ``u_chain_5/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 5
     - Segment 1
     - 1
     - high
   * - ``u_chain_6/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 0
     - 0
     - low
   * - ``u_chain_6/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 0
     - 0
     - high
   * - ``u_chain_6/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 0
     - 1
     - low
   * - ``u_chain_6/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 0
     - 1
     - high
   * - ``u_chain_6/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 1
     - 0
     - low
   * - ``u_chain_6/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 1
     - 0
     - high
   * - ``u_chain_6/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 1
     - 1
     - low
   * - ``u_chain_6/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 6
     - Segment 1
     - 1
     - high
   * - ``u_chain_7/u_segment0_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 0
     - 0
     - low
   * - ``u_chain_7/u_segment0_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 0
     - 0
     - high
   * - ``u_chain_7/u_segment0_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 0
     - 1
     - low
   * - ``u_chain_7/u_segment0_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 0
     - 1
     - high
   * - ``u_chain_7/u_segment1_buffer.u_bank0_even.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 1
     - 0
     - low
   * - ``u_chain_7/u_segment1_buffer.u_bank0_odd.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 1
     - 0
     - high
   * - ``u_chain_7/u_segment1_buffer.u_bank1_even.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 1
     - 1
     - low
   * - ``u_chain_7/u_segment1_buffer.u_bank1_odd.u_macro``
     - ``fakeram7_256x32``
     - 7
     - Segment 1
     - 1
     - high

The withdrawn shape
-------------------

The withdrawn 256x64 macro appears in no netlist of either level. The
technology set-up copies the kit's views into the build folder without any view
of that shape and fails if one remains. ``make check-withdrawn`` runs the
withdrawn-macro check (``scripts/check_withdrawn_macro.sh``) on the synthesized
and final netlists of both levels, and it fails on any instance of a master
whose name holds 256x64. Synthesis of each level runs the same check on its
own netlist.

Checking the map
----------------

``make check-memory-map`` reads this document and the netlists of both levels:
the synthesized netlists always, the final netlists once the levels are routed,
and any further copies given in ``MEMORY_MAP_NETLISTS``. It fails unless every
macro instance of every netlist is in the tables above with its master, every
row names an instance that exists, the partition holds exactly 8 macros and the
top 64, and each row of the top's table agrees with the partition's row for the
same macro. An instance of the withdrawn shape is not in the map, so this check
fails on one as well. ``make check-memory-map-case`` runs it on a copy of this
map with one wrong instance path and passes only when the check refuses it.
