Memory map
==========

Every impulse-response buffer is built from the memory release's
``fakeram7_256x32`` single-port macro (256 words of 32 bits, 8,192 bits). The
withdrawn 256x64 shape is not instantiated anywhere. The technology set-up
copies the kit's views into the build folder without it, and the build fails
when any netlist names it.

Each chain ``u_chain_k`` (k = 0 to 7) holds two logical buffers of 1,024 taps,
one for each 80 MHz segment. Each buffer is four macros. Tap t of a segment is
stored in bank t[9], parity t[0], at word t[8:1]. A beat writes taps 2j and
2j + 1 into the even and odd macros of one bank at the same word, and a read
takes one tap from one macro.

.. list-table::
   :header-rows: 1

   * - Logical buffer
     - Taps
     - Bank t[9]
     - Parity t[0]
     - Word
     - Instance in ``u_chain_k``
   * - Segment 0
     - 0, 2, .. 510
     - 0
     - even
     - t[8:1]
     - ``u_segment0_buffer.u_bank0_even.u_macro``
   * - Segment 0
     - 1, 3, .. 511
     - 0
     - odd
     - t[8:1]
     - ``u_segment0_buffer.u_bank0_odd.u_macro``
   * - Segment 0
     - 512, 514, .. 1022
     - 1
     - even
     - t[8:1]
     - ``u_segment0_buffer.u_bank1_even.u_macro``
   * - Segment 0
     - 513, 515, .. 1023
     - 1
     - odd
     - t[8:1]
     - ``u_segment0_buffer.u_bank1_odd.u_macro``
   * - Segment 1
     - 0, 2, .. 510
     - 0
     - even
     - t[8:1]
     - ``u_segment1_buffer.u_bank0_even.u_macro``
   * - Segment 1
     - 1, 3, .. 511
     - 0
     - odd
     - t[8:1]
     - ``u_segment1_buffer.u_bank0_odd.u_macro``
   * - Segment 1
     - 512, 514, .. 1022
     - 1
     - even
     - t[8:1]
     - ``u_segment1_buffer.u_bank1_even.u_macro``
   * - Segment 1
     - 513, 515, .. 1023
     - 1
     - odd
     - t[8:1]
     - ``u_segment1_buffer.u_bank1_odd.u_macro``

Each partition holds eight macros, and the top 64. A macro's ``ce_in`` is high
only in a cycle that writes or reads it, and never in scan shift. Writes drive
``we_in`` on all four macros of a buffer, and only the enabled pair stores.
