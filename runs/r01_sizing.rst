r01 Sizing of the interpolator
==============================

We synthesized the partition at N = 4 and N = 5 with RVT and LVT cells at SS
and the 0.909 ns clock, and the top with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Item
     - N = 4
     - N = 5
   * - Partition cells, synthesized
     - 15,987
     - 18,736
   * - Partition registers
     - 2,235
     - 2,579
   * - Top cells, synthesized
     - 19,384
     - 19,384
   * - All levels, synthesized
     - 147,280
     - 169,272
   * - Predicted placed, +13,440 SRAM hold buffers and +10%
     - 176,800
     - 200,980

The plan expected 25,000 cells a partition at N = 4. Our interpolator splits
every multiply into byte products summed by column, which came out smaller,
so even the largest allowed N of 5 stays below 217,000 placed cells. We set
``INTERP_TAPS`` to 5, the nearest. Throughput at N = 5 is 10N + 2324 = 2,374
cycles, inside the 2,400 required.

The first placement confirmed the choice: 20,612 cells a partition after the
back end and 35,531 at the top give 200,427 placed cells over all levels
(``make check-vt-mix``), 7.6% under the planned 217,000. We added no logic to
reach the figure.
