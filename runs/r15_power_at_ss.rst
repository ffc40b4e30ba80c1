r15 Power and static drop at SS
================================

Release 1.0 took power and static drop from sign-off's default corner, TT,
and stated each drop as a share of the 0.70 V typical supply. The targets
hold at SS, 0.63 V and 100 C, and the top's drop report before routing
already counted its shares of 0.63 V, so the records mixed two bases.

Both sign-off configurations now set ``corner = "$power_corner"`` under
``[power]``, with ``power_corner = "SS"`` in ``[vars]``. A run tells the
name: with ``SS`` the power check reports ``corner SS``, the power session
reads the kit's ``*_SS_nldm`` libraries with the SS extraction, and the drop
logs give ``Supply voltage : 6.30e-01 V``. ``-D power_corner=TT`` gives the
typical figures for comparison, without a change to any locked file.

Runs
----

Every run was ``signoff run ... --only power,ir -j 4`` on a clean export of
commit 0219a01, on the final DEFs of release 1.0's sign-off runs (r08). The
top's runs read the partition's views for both modes (r19) where release 1.0
read its functional views. Each run has its own folder under
``build/power_ss/``.

* The partition's workload is the ``+test=workload`` run of its own design
  bench (``toa_chain_tb``, 12,972 ns). A first SS run, made while the
  partition was still tested where it stands by the top's bench, read
  42.27 mW and the same drop (``toa_chain_topbench``).
* The top's workload is the ``+test=workload`` run of the top's bench
  (13,471 ns).
* The top counts each partition with the power of the partition's own run.
  Pointed by ``[[macro]] report`` at the partition's ``--only`` run, which
  ends ``SIGNOFF PARTIAL``, the top's power check counted each partition at
  0 mW (8.38 mW in all) and noted that the power of ``toa_chain`` is only
  what Liberty and ``power.macro_mw`` state. The top's runs here therefore
  use a copy of the top's configuration that sets ``macro_mw.toa_chain``
  to the partition run's ``power_mw`` of the same corner. A whole
  ``make signoff`` needs no such copy, since the partition's whole run
  under ``build/signoff`` is then at SS.

Static drop
-----------

.. list-table:: Worst static drop per rail
   :header-rows: 1

   * - Level
     - Rail
     - Share
     - SS (mV)
     - SS, % of 0.63 V
     - TT (mV)
     - TT, % of 0.70 V
   * - ``toa_chain``
     - ``VDD``
     - 0.8%
     - 1.555
     - 0.247
     - 1.569
     - 0.224
   * - ``toa_chain``
     - ``VSS``
     - 0.8%
     - 1.550
     - 0.246
     - 1.395
     - 0.199
   * - ``toa_combiner``
     - ``VDD``
     - 2.2%
     - 9.52
     - 1.512
     - 8.81
     - 1.259
   * - ``toa_combiner``
     - ``VSS``
     - 2.2%
     - 9.81
     - 1.558
     - 9.08
     - 1.297
   * - Sum
     - ``VDD``
     - 3%
     - 11.08
     - 1.758
     - 10.38
     - 1.483
   * - Sum
     - ``VSS``
     - 3%
     - 11.36
     - 1.804
     - 10.47
     - 1.496

The binding figure is 1.804% on ``VSS`` at SS, within 3%, and each level is
within its share. At SS the partition's worst drop on both rails is at the
SRAM pins. The top's worst points are the supply connection of ``u_chain_2``
at both corners, as in r08. At the top the drop in millivolts rises from TT
to SS although the power falls, since the same power at 0.63 V is a larger
current.

.. code-block:: text

   drop_sum: VDD partition 0.247% + top 1.512% = 1.758% (11.08 mV at SS, of 0.63 V)
   drop_sum: VSS partition 0.246% + top 1.558% = 1.804% (11.36 mV at SS, of 0.63 V)
   drop_sum: PASS 1.804% on VSS over both levels at SS, of 0.63 V (at most 3%)
   ir_report: PASS 1.804% on VSS over both levels at SS, of 0.63 V
   drop_sum: PASS 1.496% on VSS over both levels at TT, of 0.70 V (at most 3%)

Power behind the drop
---------------------

.. list-table:: Power of the workload, in mW
   :header-rows: 1

   * - Level and corner
     - Total
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - Macros
     - A macro, own figure
     - A macro, added
   * - ``toa_chain`` SS
     - 42.43
     - 26.87
     - 2.33
     - 1.23
     - 5.69
     - 36.745
     - 3.093
     - 1.500
   * - ``toa_chain`` TT
     - 43.61
     - 27.55
     - 3.01
     - 1.06
     - 6.87
     - 36.745
     - 3.093
     - 1.500
   * - ``toa_combiner`` SS
     - 347.82
     - 5.06
     - 2.55
     - 0.76
     - 8.37
     - 339.44
     - 0
     - 42.43
   * - ``toa_combiner`` TT
     - 358.56
     - 6.30
     - 3.25
     - 0.12
     - 9.66
     - 348.90
     - 0
     - 43.61

Sign-off's internal, switching and leakage figures hold the macros' own
figure but not what ``power.macro_mw`` adds. The partition's eight
``fakeram7_256x32`` draw 3.093 mW each by their typical view and the
workload's activity (``power/instances.tsv``), and the partition's limits
add 1.5 mW to each, so every figure above rests on 4.593 mW a macro, about
three times the specification's 1.5 mW. The drops therefore carry about
three times the SRAM current that the specification assumes. The hand-off
drop report states it from the runs:

.. code-block:: text

   toa_chain: 42.43 mW, macros 36.74 mW of it: their own figure from view and workload (8 fakeram7_256x32 at 3.093 mW each), and 1.500 mW added to each by power.macro_mw (for a hardened block, the power of its own run)
   SRAM power 4.593 mW a macro, 3.06 times the specification's 1.5 mW, so the drop above carries more current than the specification assumes

The macro has a typical view only, so its own figure is the same at both
corners. At the top the partitions are the macros, each at its own run's
power.

Drop report before routing
--------------------------

``make top-ir`` on a copy of the top's placed database, with
``TOP_CHAIN_SIGNOFF_REPORT`` set to the partition's SS run:

.. code-block:: text

   VDD worst static drop 9.58 mV, 1.52 % of 0.63 V at SS
   VSS worst static drop 8.38 mV, 1.33 % of 0.63 V at SS
   partition load 42.43 mW each at SS, SRAMs 36.74 mW of it, from build/power_ss/toa_chain/report.json

These equal r10's at 43.41 mW, since that report's worst drop is set by the
top's own cells under vectorless activity. Given the partition's TT run, the
report now stops (``the partition's sign-off power is at TT, this analysis
at SS``). The bump plan does not use the partitions' power. Its generator
run on a copy of the top's power grid wrote the committed bump list byte for
byte, with 0.63 V at every ``VDD`` source.

Checks
------

``make check-drop-sum-case`` refuses both bad inputs:

.. code-block:: text

   drop_sum refuses tests/cases/drop_sum: drop_sum: FAIL 3.100% on VDD over both levels at SS, of 0.63 V (at most 3%, shares 0.8% and 2.2%)
   drop_sum refuses tests/cases/drop_sum_typical: drop_sum: FAIL the partition's power and drop are at TT, not at SS (tests/cases/drop_sum_typical/toa_chain/report.json)

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13)
     - This run
   * - Corner and supply of the shares
     - TT, 0.70 V
     - SS, 0.63 V
   * - Partition power
     - 43.41 mW (top's bench)
     - 42.43 mW (own bench)
   * - Top power
     - 356.95 mW
     - 347.82 mW
   * - Worst drop summed over the levels
     - 1.515% (worst of each level)
     - 1.804% on ``VSS`` (rail by rail)

Not run or open
---------------

* No whole sign-off was run. ``build/signoff`` still holds release 1.0's TT
  runs, so ``make check-drop-sum`` and the hand-off drop report refuse it
  until both levels are signed off again. The ``record`` check will then
  find the power 2 to 3% below ``runs/signoff.csv`` (TT figures) and needs a
  run with ``--record``.
* The top's ``--only`` runs take the partition's power through the
  configuration copy described above, not through ``levels``.
* No drop was computed at the specification's 1.5 mW a macro, because the
  locked limits add 1.5 mW to the view's own figure and cannot be loosened.
* The hand-off drop report has no bad-input case of its own.
