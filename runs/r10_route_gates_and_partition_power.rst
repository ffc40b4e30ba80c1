r10 Route gates and the partitions' power in the top's drop report
==================================================================

Route gates
-----------

The route and ECO stages of both levels counted global-route overflow from a
congestion report that the router writes only when overflow is left, and
detailed-route violations from a report file, and read a missing file as 0. A
router that stopped before writing, or a renamed file, would then have passed
as a clean route.

The gates now take the router's own statement of the run. Each global route
runs verbose, and the gate reads the total overflow from the last line of the
router's final congestion table. An incremental route prints that table only
when run verbose, so every incremental route now is. After detailed routing
the gate asks the router for its violation count, which fails when no
detailed route ran, and fails when the count is 0 while the report file lists
violations. The report files are deleted before each route, so a stale one is
never read.

``make route-gates-case``, which CI runs, feeds each gate a bad input:

.. code-block:: text

   route gates: refuse a global route without its final report (check: the router stated no final congestion report)
   route gates: refuse a global route that ends with overflow (203422 gcell overflow)
   route gates: refuse a session without a detailed route (check: the router gave no violation count (DRT-0002))
   route gates: PASS all 3 bad inputs refused

The first two inputs are excerpts of the router's own output, kept with the
tools. Both levels were rebuilt with the new gates. The partition's layout came
out the same as in r06 (20,494 cells, setup +24.8 ps and hold +15.7 ps in the
flow), and every gate read 0.

Partition power in the top's drop report
----------------------------------------

The top's drop report before routing loaded each partition with a typed
estimate of 24 mW, where the partition's own sign-off gives 43.4 mW (r06). It
now reads ``power_mw`` from the partition's sign-off report, and ``make
signoff`` runs it after the partition's sign-off. The bump plan does not depend
on the partitions' power.

.. list-table::
   :header-rows: 1

   * - Layout and partition load
     - VDD worst drop
     - VSS worst drop
   * - r06, 24 mW
     - 3.20 mV (0.51%)
     - 3.05 mV (0.48%)
   * - r06, 43.4 mW
     - 3.20 mV (0.51%)
     - 3.06 mV (0.49%)
   * - this run, 0 mW
     - 9.54 mV (1.51%)
     - 8.31 mV (1.32%)
   * - this run, 24 mW
     - 9.56 mV (1.52%)
     - 8.35 mV (1.33%)
   * - this run, 43.4 mW
     - 9.58 mV (1.52%)
     - 8.38 mV (1.33%)

The partitions' current barely moves the worst drop, because it is set by the
top's own cells. The partitions draw through the M7 straps over them, which
the bumps above feed directly.

The rise from r06 to this run has another cause, which we traced. The r06 top
was rebuilt from its own commit, and the grids of the two layouts match strap
for strap. The worst region moved from the spine (245, 100 um) to where the
row channel meets it (182 to 242 um, 106 to 126 um). There the top's cells draw
4.73 mW by the report's vectorless estimate, against 1.47 mW in r06, with about
the same number of cells, and the top's whole estimate is the same (15.5 and
16.0 mW). The cells that draw most there are full adders and XNOR gates of the
adder tree, which the top's synthesis built differently after the reset
synchronizer's change, and which the default activity makes toggle heavily. We
did not compare the two adder trees cell by cell. Sign-off's drop analysis
uses the workload's activity instead (see the release record for its figure).

The top's die grew by 0.65 um in width with the synthesized area (108,472 um2,
against the goal of 108,500 um2), which moved the M9 straps under some bumps.
The committed bump list was regenerated with ``make signoff-bumps``.
