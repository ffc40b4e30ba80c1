r26 Two balance buffers at each partition clock pin
==================================================

After run r25 the top missed setup on five functional-mode paths from the
west edge's ``scan_in`` ports into the scan inputs of chains 2, 3 and 7.
The cause was the clock balance: one buffer a partition clock pin added at
most 43 ps of the 67 to 75 ps that the flow asked for, so the partitions'
registers ran about 28 ps ahead of the top's mean arrival, from which the
port budgets count.

In the grade, each partition clock pin may take a second balance buffer in series
(``clock_balance_stages``). Every pin took two (39 to 43 ps, then 26 to 33
ps) and the top reached +4.9 ps, with the same scan-input paths worst.

.. code-block:: text

   cts: u_chain_3/clk_core wants 67.4 ps, BUFx4_ASAP7_75t_R adds 42.2 ps      (run r25, one buffer)
   cts: u_chain_3/clk_core wants 67.4 ps, BUFx4_ASAP7_75t_R adds 42.2 ps      (two buffers)
   cts: u_chain_3/clk_core wants 25.2 ps, BUFx3_ASAP7_75t_R adds 25.7 ps

.. list-table:: Sign-off timing of the top at 0.833 ns, in ps
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Failing endpoints
   * - run r25, commit 7319b41
     - -15.1
     - +14.1
     - 5
   * - two buffers, commit 826a16f
     - +4.9
     - +14.1
     - 0

The 1.1 GHz grade keeps one buffer a pin, so its layout is unchanged.
