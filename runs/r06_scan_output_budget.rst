r06 Scan output budget of the partition
=======================================

Flat timing of r05 missed ``func`` setup at SS by 3.8 ps from the last flop of
``u_chain_7``'s scan chain 0 to ``scan_out[28]``, while the top's own run, which
times the partition by its view, met it. The partition held its scan outputs
to the same 250 ps output budget as the pins that meet a register at the
spine, so repair left them on ``BUFx2`` and ``INVx1`` drivers. These outputs
instead run up to about 420 um along the row channel to the west edge, where
the top's own budget is 450 ps, and flat timing showed about 200 ps of
repeated wire there.

The partition's constraints now give ``scan_out`` 650 ps in ``func``, the
configuration holds them to it, and every partition output leaves through an
output buffer at its pin. Both levels were rebuilt from that change and signed
off again.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 and r05
     - r06
   * - Partition setup at SS, sign-off
     - +23.4 ps
     - +32.5 ps
   * - Partition hold, sign-off
     - +15.4 ps
     - +14.0 ps
   * - Top setup at SS, sign-off
     - +12.8 ps
     - +52.5 ps
   * - Top hold, sign-off
     - +13.6 ps
     - +13.9 ps
   * - Partition setup at SS, final
     - +17.5 ps
     - +24.8 ps
   * - Partition hold at FF, final
     - +15.6 ps
     - +15.7 ps
   * - Top setup at SS, final
     - +11.0 ps
     - +22.1 ps
   * - Top hold at FF, final
     - +15.7 ps
     - +14.4 ps
   * - Flat setup at SS, ``func``
     - -3.8 ps
     - +2.2 ps
   * - Flat hold at FF, ``func``
     - +15.6 ps
     - +14.4 ps
   * - Cells at the top
     - 28,769
     - 28,052
   * - SLVT at the top
     - 15.5%
     - 20.9%

The worst flat path is now ``u_chain_3`` scan chain 0 to ``scan_out[12]`` with
2.2 ps to spare, so the scan outputs remain the top's closest paths in
``func``. The ``final`` rows are the flow's own reports; the sign-off rows come
from whole runs of ``signoff run --record`` on the layouts of commit 8fa3fd8,
the top's with the benches of commit 0b9e8f4 and the partition's last with
those of commit 8757245. Both levels gave SIGNOFF PASS::

   SIGNOFF PASS toa_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  drc          3 of 3 items passed, 701 s
   SIGNOFF PASS toa_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks then passed on the same layouts, flat timing among
them::

   flat_timing: PASS func: no negative slack in setup slow 2.2, hold slow 40.2, setup fast 182.8, hold fast 14.4 ps
   flat_timing: PASS shift: no negative slack in setup slow 3333.8, hold slow 27.8, setup fast 3467.3, hold fast 14.4 ps
   drop_sum: PASS 1.510% on worst over both levels (at most 3%)
   vt_mix: PASS SLVT 10.97% of 192004 cells over all levels (at most 28%), not counted 27242 tap, 1507296 fill, 0 decap

The flat-timing row of the pending list was removed, and the list with it,
since nothing else was open. A ``make signoff`` on a clean clone of commit
83c48d2 then rebuilt both levels from an empty build folder in 26 minutes on
eight threads and repeated these results, with the record check comparing
against ``runs/signoff.csv``::

   SIGNOFF PASS toa_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS toa_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
