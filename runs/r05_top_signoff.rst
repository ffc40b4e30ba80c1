r05 Top from placement to sign-off
==================================

The top's own logic was taken through its clock tree, hold repair, routing on
M1 to M7, an ECO on the extracted routed database and the GDS merge with the
partitions' GDS, then signed off whole at both levels.

.. image:: toa_combiner_routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells at the top
     - SLVT at the top
   * - clock tree, after repair
     - -38.9 / -53.8
     - -76.2
     - 26,901
     - 17.7%
   * - hold, func then shift
     - -24.2 / -55.7
     - +39.1 / +13.1
     - 28,565
     - 16.6%
   * - global route
     - -35.1
     - +40.0 / +13.3
     -
     -
   * - route, after repair
     - -32.0 / -165.5
     -
     - 28,679
     - 15.5%
   * - ECO on extracted wires, before
     - -0.2
     - +36.4 / +8.6
     -
     -
   * - final
     - +11.0 / 0
     - +41.7 / +15.7
     - 28,769
     - 15.5%

Clock tree
----------

The partitions' clock pins arrive at 246 to 254 ps. With their own 187 ps
inside, the partitions' registers sit within about 15 ps of the top's mean
core arrival of 452 ps. The fabric tree's mean is 281 ps.

Faults met and fixed
--------------------

* Repair buffering against crosstalk, which no limit asks for, added about
  10,000 buffers over the partitions at global route and pushed the top past
  its 34,000-cell ceiling. It is turned off by a router setting kept under
  ``tools/``.
* The first whole run failed ``electrical``: three scan hops had a slew of up
  to 0.68 ns against 0.32 ns. The ECO stage now runs a design-rule repair
  ahead of the timing repair.
* It also failed ``structure`` on AHB bits that no register uses
  (``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` unread, ``ahb_hrdata[31:17]``
  constant), which are now listed with their reason.
* The first ``shift`` run missed hold by 11 ps from ``rst_fabric_n`` into its
  synchronizer. Hold is now repaired under the shift constraints too.
* ``levels`` failed once because the partition's GDS had been streamed again
  after its run. The partition was signed off again on that GDS.

Result
------

The whole run on the final layout gave::

   PASS  slack        36 of 36 items passed
     setup/func/SS   0.012765 ns, res_ready to u_result.res_valid
     hold/shift/FF   0.013639 ns
   PASS  ir           drop/VDD 1.1643 %, drop/VSS 1.2857 % (at most 2.2)
   PASS  levels       build/signoff/toa_chain/report.json says PASS
   PASS  drc, lvs, routing (0 violations), clocks, electrical, crossings
   PASS  power        356.4 mW on the run test=workload, TT
   SIGNOFF PASS toa_combiner: 29 passed

The project's flat timing across the hierarchy (``make check-flat-timing``)
misses ``func`` setup at SS by 3.8 ps, from the last flop of ``u_chain_7``'s
scan chain 0 to ``scan_out[28]`` on the west edge. The partition's view reads
that path 15 ps better than flat timing. About 195 ps of it lies inside the
partition (clock-to-output and a ``BUFx2`` driving the pin) and 206 ps in the
top's route of about 400 um. An ECO margin of 20 ps took it from -12.9 ps to
-3.8 ps. Moving the first top buffer to the partition pin changed nothing, and
delaying the top's clock helped only the view-based timing (flat -7.6 ps), so
both were reverted. The miss stood in ``signoff/pending`` until run r06. The drop summed
over both levels is 1.49% against 3% (``make check-drop-sum``).
