r09 Core reset bypass kept as drawn
===================================

The top's sign-off of r06 passed its crossings check with one entry taken on
its reason alone. The check's note in that report read::

   listed with a reason, and not verified: other/rst_core_n

and its item ``other/rst_core_n`` counted 9 crossings, from ``rst_core_n`` to
``core_reset_register`` and to the ``rst_core_n`` pin of each of the eight
partitions. This RTL change comes after the RTL freeze at cbac839, and that
report line is its reason.

Diagnosis
---------

The synchronizer wrapper wrote its test-mode bypass as
``test_mode ? rst_n : synchronized``. Synthesis mapped the core copy to one
``OA222x2`` whose third term ORs the pin with the synchronized reset, the
consensus term of the mux. With ``test_mode`` at 0 the gate's output equals
the synchronized reset for either value of the pin, but the pin still reaches
its loads by structure, so the crossings search followed it through the gate.
The fabric copy happened to map to an ``AO32`` with the pin only in the
``test_mode`` term, and its pin stopped there.

Fix
---

- The wrapper now draws the select in kit cells: ``INVx1`` on ``test_mode``
  (``u_mode_inverter``) and ``AO22x2`` (``u_bypass_select``), with the pin in
  the ``test_mode`` term alone. Both wrappers use it.
- The synthesis script keeps these cells under dont_touch (tools commit).
- The top's configuration loses the ``other`` entry. Both pins stand under the
  ``reset`` entry in ``func``, which must reach only the first stages.
- A new project check, ``make check-reset-bypass``, runs the RTL in test mode
  with ``scan_en`` low. Every ``cir_ready`` must be low at the first core edge
  after the core pin falls and high at the first edge after it rises, and
  ``ahb_hreadyout`` must fall with the fabric pin before any fabric edge.
  ``make check-reset-bypass-case`` applies
  ``tests/cases/reset_bypass_synchronized.patch``, which puts the
  synchronized reset on the test-mode term, and the check refuses it.

Results
-------

The top was synthesized alone with the new RTL
(``make top-synth TOP_BUILD=build/h_reset/toa_combiner``, partition by its r06
slow view). The netlist holds both selects as drawn. ``rst_core_n`` reaches
``u_core_reset_sync.first_stage`` and pin ``A2`` of
``u_core_reset_sync.u_bypass_select``, and no other cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 RTL
     - r09 RTL
   * - Core reset select in the synthesized top
     - ``OA222x2`` with the pin in two terms
     - ``INVx1`` and ``AO22x2``, kept
   * - Top cells at synthesis
     - 19,776
     - 20,310
   * - Top area at synthesis
     - 49,673.9 um2
     - 49,725.9 um2
   * - Top worst slack at synthesis (estimate)
     - -72.5 ps
     - -97.5 ps
   * - Crossings entries taken on reason alone
     - 1 (``other/rst_core_n``)
     - none listed
   * - Top mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Partition mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``check-reset-bypass``
     - no such check
     - PASS, and refuses its case

The synthesis figures moved more than four cells explain. The new RTL gives
the same netlist figures with the script of r06, so the shift comes from the
RTL change and not from dont_touch, and the r06 RTL with that script gives
the r06 figures to the cell. The worst path, from ``u_adder_tree.power`` to
``u_detector.power_after``, is far from the reset. Its timing is left to the
top's layout run.

The mutant draw did not move. The top's survivors are 7, 29 and 97 of r07.
Mutant 94 was caught by the ``test=detection`` run, by the top-level bench
of commit 599f4cc, which stood in the working tree before it was committed.

What was not checked
--------------------

The crossings check reads only a routed database or DEF, never the
synthesized netlist. With ``[files] def`` removed from a copy of the
configuration it stopped with::

   error run: the configuration has no files.odb (the routed database; files.def serves too)

With the copy's ``synth`` pointed at the new netlist and ``def`` kept, it read
the routed top of r06, which still holds the ``OA222x2``, and failed::

   fail unlisted/func: 9 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_chain_7.rst_core_n (clk_core)

So no crossings verdict exists yet for the new RTL, and a sign-off of the r06
layout with this configuration fails crossings. The ``shift`` mode is not
searched by the check, so the test mode has no entry of its own, and its
bypass is covered by ``check-reset-bypass`` alone. To see where the pin goes
before a layout exists, OpenSTA's paths from each reset pin were read on both
synthesized netlists with the ``func`` constraints. On the r06 netlist they
ended at the eight partition pins, ``core_reset_register`` and the first
stage. On the new netlist they end at the first stage and at pin ``A2`` of the
select, whose arc to ``Y`` OpenSTA disables by the constant on ``A1``. This look is no substitute for the check.

The top has not been placed or routed with this RTL. The rebuilt top must
show:

- crossings with the ``reset`` entry counting both pins and no unlisted item
- the select cells in the final netlist under their names, sized or not
- the rtl and equiv checks on the kept cells
- timing of the core reset net, now an ``AO22x2`` output before the
  partitions' buffer trees, and of the detector path above
- the scan shift check through the top's chains

Routed top
----------

The top was then placed and routed with this RTL (r08), and the release
build repeated it (r13). On that layout sign-off's crossings check passed
with no unlisted crossing and no entry taken on its reason alone:

.. code-block:: text

   unlisted/func: 0 crossings with no [[crossing]] entry
   reset/rst_core_n: 2 crossings

Both synchronizers' select cells stand in the final netlist under their
names, the rtl and equiv checks passed, ``make check-scan-shift`` passed
through all 36 chains, and the top met setup by +70.3 ps and hold by
+14.7 ps at sign-off.
