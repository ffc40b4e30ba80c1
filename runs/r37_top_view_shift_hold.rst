r37 The 1.2 GHz top view's hold of ``ahb_hready`` in shift
===========================================================

Release 1.3's 1.2 GHz hand-off package missed its view check in ``shift``
(run r33). Read back in the harness, the top's merged view gave the hold of
``ahb_hready`` 8.7 ps tighter than the top's own timing at SS and 6.0 ps at
TT, against the bound of 5 ps. We made the package again from the release
layouts and sign-off runs in the build folder, into ``build/rev1_views`` with
four threads, and got the same lines:

.. code-block:: text

   views: FAIL shift slow, largest difference -8.7 ps (hold, ahb_hready) over 1414 rows, bound 5 ps; 1 over the bound, 0 rows in one table only
   views: FAIL shift typical, largest difference -6.0 ps (hold, ahb_hready) over 1414 rows, bound 5 ps; 1 over the bound, 0 rows in one table only

Trace
-----

The top's own timing reads this hold the same in both modes (+66.5 ps at SS,
from ``ahb_hready`` to ``u_ahb_slave.response[2]``), and the functional view
matches it within 0.2 ps. Only the shift view differs. Its hold arc on
``ahb_hready`` lies above the functional view's by a constant over the whole
table, at every input slew and every clock slew. Apart from what the modes
set (clock periods, the reset pins and ``ahb_hreadyout``), every other arc of
the two views agrees within 0.11 ps.

.. list-table:: Shift view's hold arc on ``ahb_hready`` above the functional view's, ps
   :header-rows: 1

   * - Corner
     - Rising
     - Falling
   * - SS
     - 5.07
     - 8.56
   * - TT
     - 3.63
     - 5.90
   * - FF
     - 3.08
     - 4.51

The fabric clock's earlier tree is not involved. The offset does not move
with the clock slew, the capture register's clock path is the same in both
sessions, and a shift view written with the functional clock periods showed
the same offset. We then wrote the slow shift view again with one change at a
time:

- ``test_mode`` at 1 and ``scan_en`` at 0 gave no offset, and ``test_mode``
  at 0 with ``scan_en`` at 1 gave the full offset, so it comes from holding
  the scan enable.
- In the functional session, with the scan enables of single flops held at
  1, the offset appeared only when those of ``response[0]``,
  ``control_write`` and ``response[1]`` (all in ``u_ahb_slave``) were held
  together. On the 1.2 GHz top these three follow
  each other on one scan chain, as release 1.3 stitches them by location. On
  the 1.1 GHz top they sit on other places of the chains, and its package
  shows no such offset.
- Tying the scan input of ``response[1]`` or of ``response[0]`` to 0 also
  removed it, and tying that of ``control_write`` to 0 did not. A constant on
  a scan input moved other arcs behind the flop's output, so the model writer
  carries values from scan input to output while the scan enable is held.
- The timer can time the inputs of a gate that carry one signal as switching
  together. With that turned off in the view session the offset was gone,
  while other arcs moved by up to 7.7 ps, so that is no fix. The top's own
  timing of the ``ahb_hready`` paths read the same with it on or off, and
  with ``scan_en`` held or not.

The cause is the model writer, not the layout. With ``scan_en`` held at 1 it
sees through the scan flops of this chain to their scan inputs, and with its
joint timing of gate inputs it then reads the logic in front of the response
register faster than the top's own timing does, which launches each register
at its own clock edge. The hold of ``ahb_hready`` comes out up to 8.6 ps
tighter. The writer reports no paths, so we did not find the gate that takes
the joint timing, and its rule is inferred from the runs above.

Fix
---

``flow/handoff/liberty.tcl`` writes the shift view with a false path from
``scan_en`` in place of its case analysis. The view's mode is still selected
by ``test_mode``, and ``scan_en`` still has no arcs. The step stops when the
shift constraints do not hold ``scan_en`` at 1 on one line. The functional
view is written as before: with a false path there too, its ``clk_core``
minimum period read 2.3 ps longer than with ``scan_en`` at 0.

A first try left ``scan_en`` free. It removed the offset as well, but gave
``scan_en`` setup and hold arcs, and the harness, whose constraints hold it,
then warned in both modes that a held pin of a view may hide gates switching
together inside it. That warning stops the step, and the arcs serve nothing,
since both modes hold ``scan_en``.

``make handoff-views`` now runs the six view checks alone.

Results
-------

Every arc of the new shift views equals the old one apart from the hold of
``ahb_hready`` (SS, TT and FF), and the functional views are byte for byte
the same. At 1.1 GHz the shift views moved by at most 0.03 ps (arcs of
``ahb_hsel`` and ``ahb_htrans[1]``).

.. list-table:: ``make handoff``, merged top views against the top's own timing, largest difference in ps
   :header-rows: 1

   * - Grade, mode, corner
     - Before
     - After
     - ``ahb_hready`` hold, before and after
   * - 1.2 GHz, shift, SS
     - -8.7 (hold, ``ahb_hready``), FAIL
     - -3.8 (setup, ``scan_in[3]``), PASS
     - -8.7, -0.2
   * - 1.2 GHz, shift, TT
     - -6.0 (hold, ``ahb_hready``), FAIL
     - -1.0 (setup, ``ahb_hrdata[5]``), PASS
     - -6.0, -0.1
   * - 1.2 GHz, shift, FF
     - -4.6 (hold, ``ahb_hready``), PASS
     - -0.9 (setup, ``ahb_hrdata[11]``), PASS
     - -4.6, -0.1
   * - 1.2 GHz, func, SS / TT / FF
     - -3.8 / -1.0 / -0.9, PASS
     - the same
     - -0.2 / -0.1 / -0.1
   * - 1.1 GHz, both modes, SS / TT / FF
     - -0.8 / -1.1 / -1.0, PASS
     - the same
     - -0.1 at every corner

.. code-block:: text

   views: PASS shift slow, largest difference -3.8 ps (setup, scan_in[3]) over 1414 rows, bound 5 ps
   views: PASS shift typical, largest difference -1.0 ps (setup, ahb_hrdata[5]) over 1414 rows, bound 5 ps
   views: PASS shift fast, largest difference -0.9 ps (setup, ahb_hrdata[11]) over 1414 rows, bound 5 ps

The bound and the exempt pins are unchanged.

What was run and what was not
-----------------------------

- ``make handoff`` of both grades with ``HANDOFF_DIR`` under
  ``build/rev1_views``, before and after the change: the manifest passed
  with 243 files each, and ``make handoff-flat`` passed in both modes at
  every corner (largest difference -2.4 ps at 1.2 GHz and -3.2 ps at
  1.1 GHz). ``make handoff-views-case`` of both grades refused the slow view
  at FF and the inverted mode select.
- ``build/handoff`` and ``build/handoff_1200`` were not rewritten. The
  latter still holds the package of release 1.2's layouts.
- The partition's views are written by their own script with ``scan_en``
  held in shift, and were not examined for this effect. Flat timing against
  them passes in both modes.
- The setup row of ``scan_in[3]`` at SS (-3.8 ps in both modes at 1.2 GHz)
  was not traced.
- No layout change is needed. Stitching ``response[1]`` elsewhere on the
  chains would also remove the trigger, but the layout's own timing is not
  affected.
