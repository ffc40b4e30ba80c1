r27 The released top outline and the partition's scan inputs
============================================================

The top's spine is sized from its own cell area, which synthesis at 0.833 ns
made 9 um2 smaller, so run r26's die was 482.760 um wide against the released
482.868 um, and 361 south pins stood 64 or 128 nm west of their released
places. The grade now takes the released spine of 38.448 um
(``fixed_spine``), and the die and every pin match release 1.1. With that
small change the top's tree came out at 566 ps and the scan-input paths
missed by 25.8 ps, which showed that the margin on them was thin whatever the
tree.

The paths ran through up to 116 ps of hold buffers inside the partition,
between the ``scan_in`` pin and the first scan flop. The partition pads them
because its SDC lets a scan input arrive 0 ps after the clock. At FF that
left +30.4 ps of hold slack, and at the top the same inputs come over 200 ps
or more of repeated wire from the west edge. The grade's partition SDC now
counts on 60 ps there (``set_input_delay -min 60`` on ``scan_in[*]`` in both
modes, with ``input_ns = [0.06, ...]`` in the partition's configuration), and
the top repairs hold where its own wire is shorter. The top's flat hold
timing across the hierarchy checks the assumption in both modes (run r29).
Sign-off then read +21.1 ps and +19.9 ps of setup at the two levels.

.. list-table:: Sign-off timing at 0.833 ns, in ps
   :header-rows: 1

   * - Layout
     - Partition setup / hold
     - Top setup / hold
     - Top's worst path
   * - run r26 (die 0.108 um narrower), commit 826a16f
     - +20.2 / +14.8
     - +4.9 / +14.1
     - ``scan_in[13]`` into ``u_chain_3``
   * - released spine alone
     - +20.2 / +14.8
     - -25.8 / +13.8
     - ``scan_in[29]`` into ``u_chain_7``
   * - released spine, scan inputs at 60 ps, commit b428560
     - +21.1 / +15.1
     - +19.9 / +14.8
     - ``cir3_valid`` into ``u_chain_3``

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.021123 hold_slack_ns=0.015134 timed_endpoints=11044     (toa_chain_1200)
   figures: period_ns=0.833 setup_slack_ns=0.019853 hold_slack_ns=0.01479 timed_endpoints=23292      (toa_combiner_1200)

.. list-table:: Cells and threshold voltages after routing
   :header-rows: 1

   * - Layout
     - Cells
     - RVT
     - LVT
     - SLVT
   * - partition, release 1.1
     - 20,494
     - 60.0%
     - 30.8%
     - 9.3%
   * - partition, step 3
     - 20,961
     - 50.6%
     - 32.3%
     - 17.2%
   * - top's own, release 1.1
     - 28,976
     - 70.7%
     - 9.2%
     - 20.1%
   * - top's own, step 3
     - 29,725
     - 65.3%
     - 7.7%
     - 26.9%

Over both levels the SLVT share is 18.7% of the 28% allowed.

What stays thin
---------------

The top's tree latency moved by 40 ps between layouts that differed by one
site of spine width, so the top's margin depends on a tree that the flow
does not hold steady. The worst top paths are now the impulse-response
inputs held to the absolute 360 ps budget (+19.9 ps). No step changed the
RTL.
