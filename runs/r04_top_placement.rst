r04 Top placement on the designed floorplan
===========================================

The top was synthesized with the partitions as black boxes timed by their
placed views, then floorplanned, gridded and placed. Timing is at SS with
ideal clocks, 5% OCV and global-route wire estimates, so the figures are
estimates until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 482.3 x 224.6 um
   * - Partition
     - 107.6 x 104.2 um, eight placed R0 and MY in the south row, MX and R180 in the north row
   * - Row channel, column channels
     - 11.88 um, 6.0 um
   * - Spine
     - 37.9 um, from the synthesized own-cell area
   * - Top synthesis
     - 19,870 cells, 5,326 registers
   * - Placed cells at the top
     - 26,609, of which 4,759 SLVT (17.9%)
   * - Scan
     - three core chains of 1,272 to 1,273 flops, one fabric chain of 1,508
   * - Setup WNS, TNS
     - -8.7 ps, -8.7 ps, one endpoint
   * - Static drop before routing
     - VDD 0.63%, VSS 0.53%, with an assumed 24 mW a partition

Cause and fix
-------------

A first placement let timing repair buffer the impulse-response nets inside
the spine, because the spine held the only free rows near the pins. Single
nets came out 80 to 160 ps late. Each estimator port now keeps its input
buffer at the south edge and a second buffer in the row channel beside the
partition pin, with the net between them kept from repair. The worst
remaining path is ``u_chain_7`` scan output to the ``scan_out`` port on the
west edge in ``func``, about 470 um of wire against the 450 ps budget, with the
partition's clock latency seen as ideal at the top. It is judged again after
the clock tree.

The early sign-off of ``placed.def`` passes lock, taps, sdc, constrained and
exceptions in both modes.
