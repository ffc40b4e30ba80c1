r18 Partition views against flat timing between registers
=========================================================

``make handoff-flat`` compares every partition pin's worst slack in the top's
run, which times each partition by its Liberty view, with flat timing of both
final netlists on sign-off's extraction. On the release layouts it failed in
``func`` at every corner, between registers as well as on port paths:

.. code-block:: text

   flat: FAIL func SS, largest difference -10.6 ps (setup, u_chain_4/buf_start) over 2272 rows, bound 5 ps; 395 over the bound, 0 rows in one table only
   flat: FAIL func TT, largest difference -7.0 ps (setup, u_chain_2/buf_start) over 2272 rows, bound 5 ps; 73 over the bound, 0 rows in one table only
   flat: FAIL func FF, largest difference -5.2 ps (setup, u_chain_2/buf_start) over 2272 rows, bound 5 ps; 9 over the bound, 0 rows in one table only

These lines come from commit 0ad210c, whose hand-off already counts port
budgets from sign-off's reference register. Every row over 5 ps belongs to a
partition output: ``buf_start``, ``buf_full``, ``cir_ready``, most bits of
``pwr_data`` and three of ``scan_out``. At SS the views read these rows 5 to
10.6 ps pessimistic at setup and 5 to 9.0 ps optimistic at hold, so the
views' data arrived late on both sides.

Trace
-----

We timed the worst path through ``u_chain_4/buf_start``,
``u_chain_0/pwr_data[29]`` and ``u_chain_0/buf_full`` at SS in a flat
session and in the top's session with the views, and compared the arrival
at each point that both reports hold. The capture side is the top's own and
read the same in both. The difference arose in two places. The balance buffer
that drives the partition's clock pin was 1.5 to 2.2 ps slower with the view.
The arc from the clock pin through the output pin to the next top cell was
4.6 to 8.0 ps slower.

.. list-table:: Later arrival with the release views than flat at SS, and slack difference, in ps
   :header-rows: 1

   * - Pin, side
     - Clock pin's buffer
     - Partition arc, output wire and next cell
     - Slack
   * - ``u_chain_4/buf_start``, setup
     - +2.2
     - +8.4
     - -10.6
   * - ``u_chain_4/buf_start``, hold
     - +1.7
     - +7.3
     - +9.0
   * - ``u_chain_0/pwr_data[29]``, setup
     - +1.5
     - +6.4
     - -7.9
   * - ``u_chain_0/pwr_data[29]``, hold
     - +1.3
     - +6.2
     - +7.5
   * - ``u_chain_0/buf_full``, setup
     - +1.5
     - +5.9
     - -7.5
   * - ``u_chain_0/buf_full``, hold
     - +1.3
     - +4.8
     - +6.1

The view's tables were not the cause. We set each pin's load and clock slew
as the top presents them (read from the top's report) in the partition's own
session, without derates, and compared the arrival at the port with the
view's table interpolated at the same point. They agree within 0.5 ps late
and 0.9 ps early, at 8.0 fF as well as at 30 and 60 fF on either side of the
table's point at 46 fF. The top loads ``buf_start`` with 8.0 fF, between
the table's points at 2.9 and 11.5 fF, and its ``BUFx2`` arc is nearly
straight in load from 2.9 to 92 fF (3.2 to 3.3 ps/fF).

The cause was the extraction. The views are written in a session that reads
the flow's own extraction (``final.spef``), while flat timing and both
sign-off runs read sign-off's. Over the partition's 24,243 nets the flow's
extraction reads a median 13.5% more capacitance. On the ``buf_start`` path
the flop's output net carried 3.07 fF against 2.88 fF, and the net into the
output buffer 1.82 fF against 1.48 fF (pins included), with about 370 ohms
in both. In the partition's own session the same arcs moved by about as much
as the gap:

.. list-table:: Arc from ``clk_core`` at SS, late, rising, in ps (partition session and view table)
   :header-rows: 1

   * - Pin
     - Load, clock slew
     - Flow's extraction: session, table
     - Sign-off's extraction: session, table
   * - ``pwr_data[29]``
     - 2.36 fF, 33.7 ps
     - 386.96, 386.75
     - 381.24, 381.05
   * - ``buf_full``
     - 7.55 fF, 33.7 ps
     - 378.44, 377.96
     - 373.34, 372.87
   * - ``buf_start``
     - 8.00 fF, 53.7 ps
     - 361.61, 361.37
     - 354.31, 354.07
   * - ``buf_start``
     - 30 fF, 53.7 ps
     - 433.14, 432.98
     - 425.87, 425.70

The larger capacitance on the partition's side of the clock pin also raised
the pin's capacitance in the view, which slowed its balance buffer. With
sign-off's extraction the clock pin's load is the same 6.50 fF in both runs,
and 1.0 to 1.5 ps remain. In the flat run the resistance of the partition's
clock wire shields the buffer, while the view holds that load as a lumped pin
capacitance. A Liberty pin cannot express the wire, so we leave it.

Fix
---

The view session reads sign-off's extraction of its own corner, named by
``VIEW_SPEF``, for the views that sign-off and the hand-off read (``make
signoff-views``, commit 2e20109). The layout flow's functional views still
read the flow's extraction, so the top's layout and its clock balance are
unchanged. Before the views are written,
``flow/toa_chain/view_extraction.py`` checks that sign-off's record of the
partition run holds the checksum of the current ``final.def``, since an
extraction of an older layout would still match every net name. ``make
view-extraction-case`` shows it refusing a record of another layout:

.. code-block:: text

   view_extraction: FAIL tests/cases/view_tables_stale_extraction.json is a run on another build/toa_chain/final.def (recorded e3b0c44298fc, now 238145dc1486); run sign-off on the partition again before its views
   view_extraction refuses a sign-off record of another layout (tests/cases/view_tables_stale_extraction.json)

The partition's sign-off run must therefore come before its views in
``make signoff``.

Results
-------

The views of both modes were written at each corner by the view script of
commit 0ad210c, once as it stands and once with this fix, and merged. The
layouts are those in the build folder, whose checksums the sign-off runs
there recorded. Each set
was then compared by ``make handoff-flat`` into a folder of its own (figures
are the views' slack minus the flat slack, in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup between registers
     - Hold between registers
     - Setup with a top port
     - Hold with a top port
   * - SS, before
     - -10.6 to +3.0
     - -3.4 to +9.0
     - -10.5 to +3.1
     - -3.4 to +8.8
   * - SS, after
     - -2.6 to +0.9
     - -1.2 to +1.6
     - -1.6 to +0.9
     - -1.2 to +0.9
   * - TT, before
     - -7.0 to +2.4
     - -2.5 to +6.3
     - -6.6 to +2.3
     - -2.5 to +5.7
   * - TT, after
     - -2.0 to +1.0
     - -1.2 to +1.5
     - -1.4 to +1.0
     - -1.2 to +0.9
   * - FF, before
     - -5.2 to +1.8
     - -2.3 to +4.4
     - -5.1 to +1.8
     - -2.2 to +4.2
   * - FF, after
     - -2.0 to +1.0
     - -1.3 to +1.3
     - -1.4 to +1.0
     - -1.3 to +0.9

The ``cir_ready`` rows, -10.5 to -8.9 ps at setup and +7.9 to +8.8 ps at
hold at SS before, had the same cause. ``make handoff-flat`` now passes at
both modes and every corner:

.. code-block:: text

   flat: PASS func SS, largest difference -2.6 ps (setup, u_chain_4/pwr_data[31]) over 2272 rows, bound 5 ps
   flat: PASS func TT, largest difference -2.0 ps (setup, u_chain_2/scan_out[2]) over 2272 rows, bound 5 ps
   flat: PASS func FF, largest difference -2.0 ps (setup, u_chain_5/scan_out[1]) over 2272 rows, bound 5 ps
   flat: PASS shift SS, largest difference -2.6 ps (setup, u_chain_4/pwr_data[31]) over 2272 rows, bound 5 ps
   flat: PASS shift TT, largest difference -2.0 ps (setup, u_chain_2/scan_out[2]) over 2272 rows, bound 5 ps
   flat: PASS shift FF, largest difference -2.0 ps (setup, u_chain_5/scan_out[1]) over 2272 rows, bound 5 ps

The view sessions now also read the partition's own slack as sign-off does:
setup +32.2 ps at SS (+24.8 ps before, sign-off +32.5 ps) and hold +14.0 ps
at FF (+15.7 ps before, sign-off +14.0 ps). The mean register latency that
each view writes for the top's clock balance moves from 166.4, 123.0 and
98.9 ps to 165.3, 122.4 and 98.5 ps at SS, TT and FF.

What was not run
----------------

- The top's layout was not rebuilt on the new views, by choice: its flow
  keeps the views from the flow's extraction, which read the partition's
  output arcs 5 to 7 ps later at SS and a mean register latency 1.1 ps
  longer.
- The 1.0 to 1.5 ps at the partitions' clock pins remain, as above.
