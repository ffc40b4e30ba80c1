r19 Partition views for both modes, and the port budgets' reference
==================================================================

Release 1.0 timed each partition at the top by a view written in ``func``,
with ``test_mode`` and ``scan_en`` held at 0. Sign-off reads one Liberty
file per corner for both modes, so the top's ``shift`` run used that view
too. In shift ``test_mode`` takes the partition's internal reset from
``rst_core_n`` directly (``reset_n = test_mode ? rst_core_n :
reset_register``), a path that the functional view does not hold, and the
views' run read ``rst_core_n`` up to 278 ps optimistic there (run r12).

Views for both modes
--------------------

Each corner's view is now written twice, in sessions of their own: once in
``func`` and once in ``shift`` (both controls held at 1), each from the
partition's constraints without their driving cells. For the partition the two
files hold the same 288 timing groups on the same 147 pins and differ only in
values.
``flow/toa_chain/merge_views.py`` merges them into one cell: every
functional arc gets ``when : "!test_mode"`` and every shift arc ``when :
"test_mode"``, the shift view's table templates are renamed, and the clock
tree, pulse width and period groups stay unconditioned. It refuses views
whose cells or pins differ, and counts the pins whose arcs exist in one
mode only. ``make merge-views-case`` shows it refusing a shift view with a
renamed pin:

.. code-block:: text

   merge_views: pins differ: ['buf_begin', 'buf_start']
   merge_views refuses a shift view with a renamed pin (tests/cases/merge_views_renamed_pin.sed)

The top's ``test_mode`` port reaches each partition's pin through buffers,
so the constant that each mode sets selects one set of arcs. In the timer of
sign-off the merged view gave the functional slack at ``u_chain_0/rst_core_n``
in ``func`` (+403.1 ps, as with the functional view) and the shift slack in
``shift`` (+5,883.6 ps). In the views' run of the hand-off, ``func`` read
every partition pin exactly as with the functional view (largest difference
0.0 ps over 2,272 rows at SS).

Sign-off's top run and the hand-off package read the merged views
(``build/toa_chain/views/toa_chain_CORNER_modes.lib``). The layout flow of
the top keeps the functional views, written from the flow's extraction as
before and unchanged byte for byte, and balances its clock against their
register latency. Since run r18 the merged views are written from
sign-off's extraction of their corner, so ``make signoff`` builds them
(``make signoff-views``) after the partition's sign-off run and before the
top's.

The top's own views in the hand-off package are made the same way
(``flow/handoff/liberty.tcl`` in each mode, then the merge). Three of the
top's pins have arcs in one mode only. Read back in the harness with the
top's functional constraints, the merged views still give the top's own port
timing within 1.6 ps at SS, 1.2 ps at TT and 1.3 ps at FF.

Reference of the port budgets
-----------------------------

Both levels' constraints count the port budgets from the register nearest
the mean clock arrival (``at_mean_arrival``), which each timing session picks
from what it sees. Flat timing sees the partitions' registers as well and
took one inside a partition
(``u_chain_6/u_segment0_interpolator.gen_part[1].high_high[1][14]`` at SS),
and it credited clock reconvergence down that partition's tree, while the
views' run took a top register. On ``cir_ready`` the two readings then
differed by up to 27.9 ps, a difference of reference rather than of views.

The hand-off's timing sessions and its flat reading now read the register
that sign-off's own run of the level took, from the effective constraints
that the run wrote for that mode and corner
(``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``), and each call of
``at_mean_arrival`` in a copy of the constraints is replaced by that register
(``read_sdc_at_reference`` in ``flow/handoff/tables.tcl``). The top's
references are top registers: ``u_detector.power_history[5][11]`` at SS,
``[39][28]`` at TT and ``[9][1]`` at FF for ``clk_core``, and registers of
``u_register_file`` for ``clk_fabric``. The hand-off note names them, and
every slack table in the package states the register that it counts from.
The locked port budgets are unchanged.

Results
-------

``make handoff-flat`` into a scratch folder, on the release layouts, views of
commit 0ad210c (functional and shift views merged, flow's extraction):

.. list-table:: Views' slack minus flat slack at SS, in ps
   :header-rows: 1

   * - Reading
     - Setup with a top port
     - Hold with a top port
     - Shift, setup with a top port
   * - Release 1.0 (r12)
     - -27.9 to +2.3
     - -12.6 to +13.7
     - -27.9 to +278.4
   * - Both modes, sign-off's reference
     - -10.5 to +3.1
     - -3.4 to +8.8
     - -10.5 to +3.1

The remaining 10 ps on ``cir_ready`` and the other outputs came from the
extraction that the views were written from, traced and fixed in run r18.
With both changes ``make handoff-flat`` passes in both modes at every corner
(largest difference -2.6 ps at SS, -2.0 ps at TT and FF; commit 2e20109).
The flat reading's own worst functional setup slack at SS is +32.0 ps with
sign-off's reference, against +24.8 ps with flat timing's own pick.

What was not done
-----------------

- The top's merged views are checked against the top's own port timing in
  ``func`` only (``make handoff``, views check); no harness check reads them
  in ``shift``.
- ``make check-flat-timing`` and ``make boundary-report`` still read the
  flow's extraction of both levels and their own choice of reference, so
  their figures differ from the hand-off's flat reading.
