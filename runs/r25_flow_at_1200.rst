r25 The 1.2 GHz grade's flow at its own clock
============================================

The grade was closed in three steps, each judged by sign-off's timing of the
layout (``signoff run ... --only timing``) before a whole run. Every step is
a setting of the one flow under ``GRADE=1200``. The partition keeps the
released netlist, which is synthesized at the 1.1 GHz period (at 0.833 ns
synthesis gave 5,650 um2 of cells against 5,525, which the released outline
at 52% utilization cannot hold). Each layout of the partition and the top
takes one to three minutes.

.. list-table:: Sign-off timing of the grade at SS (setup) and FF (hold), in ps
   :header-rows: 1

   * - Step
     - Commit
     - Partition setup / hold
     - Top setup / hold
     - Top's worst path
   * - release 1.1 layouts at 0.833 ns (r21)
     - 7319b41
     - -41.2 / +14.0
     - -3.4 / +14.7
     - threshold compare
   * - 1: the grade's flow at its own clock
     - 7319b41
     - +20.2 / +14.8
     - -15.1 / +14.1
     - ``scan_in[13]`` into ``u_chain_3``
   * - 2: two balance buffers at each partition clock pin
     - 826a16f
     - +20.2 / +14.8
     - +4.9 / +14.1
     - ``scan_in[13]`` into ``u_chain_3``
   * - 3: released top outline, scan inputs at 60 ps minimum
     - b428560
     - +21.1 / +15.1
     - +19.9 / +14.8
     - ``cir3_valid`` into ``u_chain_3``

What changed
------------

The partition's own repair closed it at the grade's clock without help: setup
repair swapped the multiplier step's RVT full adders and flops to LVT and
SLVT in the same footprint. Its SLVT share went from 9.3% to 17.3% of 20,993
cells, and its power at SS from 42.43 to 45.47 mW. The clock tree came out
two levels deeper (seven against five), and the mean register latency from
the clock pin rose from 166 to 198 ps.

At the top, five endpoints missed, all functional-mode paths from the west
edge's ``scan_in`` ports into the scan inputs of chains 2, 3 and 7 (-15.1 ps
at worst, -41.5 ps in all). The top's tree had grown to 525 ps at its own
registers against 452 ps at 1.1 GHz, and each partition's single balance
buffer could add at most 43 ps of the 67 to 75 ps that the flow asked for,
so the partitions' registers ran about 28 ps ahead of the top's mean, from
which the port budgets count.

The next two steps are runs r26 and r27.
