r24 One flat figure, and the top's views in shift
==================================================

Until this run the project quoted two flat setup figures for the 1.1 GHz
layouts. ``make check-flat-timing`` read the flow's own extraction
(``final.spef`` of both levels) and let the constraints pick the port budgets'
reference register, which in a flat session is a partition register. It gave
+24.8 ps in ``func`` at SS. ``make handoff-flat`` read sign-off's extraction of
each corner and counted the budgets from the register that sign-off's run of
the top took, and gave +32.0 ps. Runs r18 and r19 traced the gap to those two
inputs. The top's merged views were also held to the top's own timing in
``func`` only.

Commits 62eb915 and c2bc52f make the checks and the hand-off package follow
``GRADE`` as well. Every figure below is from the 1.1 GHz layouts and sign-off
runs in the build folder (final DEFs ``238145dc1486`` and ``3dc5f0fc8f14``,
SHA-256), with four threads. Trial outputs went to ``build/checks_work`` and
``build/handoff_work``.

Flat timing on sign-off's inputs
--------------------------------

The flat session now lives in one script of the hand-off
(``flow/handoff/flat_design.tcl``), which ``make handoff-flat``,
``make check-flat-timing`` and ``make boundary-report`` all read. It links both
final netlists at one corner, reads sign-off's extraction of that corner for
each level and counts the budgets from the reference registers in the
effective constraints of the top's sign-off run for that mode and corner. The
check runs one session per mode and corner (SS, TT and FF, six in all) and
fails when an extraction or a reference is missing. Before the sessions it
checks that each level's sign-off record holds the checksum of the
``final.def`` in the build, that the run is of the grade's level, and that
each SPEF names its design (``scripts/checks/signoff_extraction.py``). An
extraction of an older layout would otherwise be read without a warning,
since the net names match.

.. code-block:: text

   signoff_extraction: PASS toa_chain, 3 extractions of the run on build/toa_chain/final.def (238145dc1486)
   signoff_extraction: PASS toa_combiner, 3 extractions of the run on build/toa_combiner/final.def (3dc5f0fc8f14)
   flat_timing: func SS extraction build/signoff/toa_chain/parasitics/SS.spef and build/signoff/toa_combiner/parasitics/SS.spef, reference clk_fabric u_register_file.committed_coefficient[165]$_SDFFE_PP0P_/CLK, clk_core u_detector.power_history[5][11]$_DFF_P_/CLK
   flat_timing: PASS func SS: setup +32.0 ps, hold +40.5 ps, no negative slack

.. list-table:: ``make check-flat-timing`` at 1.1 GHz, worst slack and worst path through a partition pin, in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup through a pin
     - Hold
     - Hold through a pin
   * - func
     - SS
     - +32.0
     - +84.5
     - +40.5
     - +66.9
   * - func
     - TT
     - +195.5
     - +195.5
     - +23.5
     - +42.5
   * - func
     - FF
     - +249.6
     - +249.6
     - +14.0
     - +24.1
   * - shift
     - SS
     - +3,383.4
     - +5,822.1
     - +40.5
     - +66.9
   * - shift
     - TT
     - +3,452.4
     - +6,065.7
     - +23.5
     - +42.5
   * - shift
     - FF
     - +3,490.7
     - +6,199.1
     - +14.0
     - +24.1

Every worst slack equals the flat line of ``make handoff-flat`` for the same
mode and corner. The hand-off's flat and view pin tables of both modes came
out byte for byte those that ``build/handoff`` holds.

.. list-table:: Flat ``func`` figures before and after
   :header-rows: 1

   * - Reading
     - Setup at SS
     - Hold at FF
   * - ``make check-flat-timing`` before (flow's extraction, own reference)
     - +24.8 ps
     - +14.9 ps
   * - ``make check-flat-timing`` now
     - +32.0 ps
     - +14.0 ps
   * - ``make handoff-flat``, flat reading
     - +32.0 ps
     - +14.0 ps

The flow's reading stays as ``make check-flat-timing-flow-estimate`` (SS and
FF, both modes), for a layout that has no sign-off run yet. It is not part of
``make checks`` and is never the figure to quote. On these layouts it gives
+24.8 ps setup at SS and +14.9 ps hold at FF, as before. Its setup at FF
reads +248.1 ps against +245.7 ps before. The old check timed both corners in
one session and read the extraction once, before the constraints, and the
difference was not traced further.

``make boundary-report`` now compares the partitions' sign-off views with
flat timing on sign-off's extraction and reference. The views read the paths
through the 1,136 partition pins within -2.6 to +1.0 ps at SS setup, -1.2 to
+1.6 ps at SS hold, -2.0 to +1.0 ps at FF setup and -1.3 to +1.4 ps at FF
hold. The 20 pins with the least flat slack agree within 1.5 ps. ``make
boundary-report-flow-estimate`` keeps run r08's reading and repeats its report
line for line (-22.5 to +3.6 ps at SS setup).

The README should quote +32.0 ps for flat ``func`` setup at SS and +14.0 ps
for flat hold at FF for the 1.1 GHz grade, both from ``make
check-flat-timing``, and drop +24.8 ps. The same target gives the 1.2 GHz
figure once that grade's sign-off runs exist.

The top's views in shift
------------------------

``make handoff`` now reads each merged view of the top into the harness in
both modes. In shift the harness reads ``constraints/toa_combiner_shift.sdc``,
whose constants on ``test_mode`` and ``scan_en`` select the view's shift arcs,
and its port table is compared with the table that the top's own shift
session writes (``final_ports_shift_CORNER.tsv``). The bound is the
functional one, 5 ps. No pin is exempt in shift, since ``test_mode`` takes
both resets past their synchronizers and they fall under the shift budgets.

The first comparison failed at every corner on three rows:

.. code-block:: text

   views: FAIL shift slow, largest difference +318.9 ps (setup, ahb_hreadyout) over 1412 rows, bound 5 ps; 3 over the bound, 0 rows in one table only

In shift ``rst_fabric_n`` reaches ``ahb_hreadyout`` with no register between
them. The top counts both ends of that path from the reference register's
clock arrival, 318.9 ps at SS. The harness counts them from the clock port,
and the comparison took each end as an ordinary input or output. At FF the
top's worst hold path to ``ahb_hreadyout`` starts at a register while the
harness's starts at ``rst_fabric_n``, so the two rows compared different
paths. The tables now hold each port's worst path to or from a register or
partition, and a separate row for each path from an input port straight to an
output port, compared by its delay from port to port (263.05 ps in the top,
263.09 ps in the view, at SS). The functional tables have no such path and
are unchanged byte for byte.

.. list-table:: Merged top views against the top's own timing, largest difference in ps
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
     - Verdict
   * - SS
     - -1.6 (``ahb_hrdata[1]``)
     - -0.8
     - -1.6 (``ahb_hrdata[1]``)
     - -0.8
     - PASS, 1,408 and 1,414 rows
   * - TT
     - +1.2 (``scan_in[4]``)
     - -0.4
     - +1.2 (``scan_in[4]``)
     - -0.4
     - PASS, 1,408 and 1,414 rows
   * - FF
     - -1.3 (``ahb_hrdata[1]``)
     - -0.4
     - -1.3 (``ahb_hrdata[1]``)
     - -0.4
     - PASS, 1,408 and 1,414 rows

In shift the reset pins read within 0.5 ps and the path from ``rst_fabric_n``
to ``ahb_hreadyout`` within 0.3 ps at every corner. ``make handoff-views-case``
now also reads a slow view whose mode select is inverted
(``tests/cases/views_select_inverted.sed``), so that shift gets the
functional arcs:

.. code-block:: text

   views: FAIL shift slow, mode select inverted, largest difference +634.8 ps (setup, rst_core_n) over 1410 rows, bound 5 ps; 3 over the bound, 4 rows in one table only
   views refuses the slow view in shift with its mode select inverted (tests/cases/views_select_inverted.sed)

Speed grades
------------

The checks write to ``build/checks_1200`` and the package goes to
``build/handoff_1200`` with ``GRADE=1200``. Both read ``build/toa_chain_1200``,
``build/toa_combiner_1200`` and the sign-off runs of ``toa_chain_1200`` and
``toa_combiner_1200``. The package keeps its module and file names. The
manifest's second line states the grade and ``clk_core`` as both levels'
sign-off runs read them, and the manifest fails when they are another grade's
(``make handoff-manifest-case``). The 1.2 GHz package's copies of the
constraints that read the grade begin with ``set grade 1200``, and the 1.1 GHz
copies are unchanged. The drop sum takes the grade's two runs only, by folder
and by the run name in each report, and ``make check-drop-sum-case`` adds the
1.1 GHz partition run read as ``toa_chain_1200``. With ``GRADE=1100`` every
check gives the figures of release 1.1, and ``make -n`` with ``GRADE=1200``
names no 1.1 GHz folder apart from ``check-withdrawn``, which reads every
netlist under ``build/``.

What was run and what was not
-----------------------------

- At 1.1 GHz: ``make checks`` and ``make checks-cases`` (all PASS, every case
  refused), ``make boundary-report`` and its flow estimate,
  ``make check-flat-timing-flow-estimate``, and ``make handoff``,
  ``handoff-flat``, ``handoff-views-case``, ``handoff-flat-case``,
  ``handoff-ir-case`` and ``handoff-manifest-case`` into ``build/handoff_work``.
  ``build/handoff`` and ``build/checks`` were not rewritten.
- ``make handoff`` at 1.1 GHz fails on one file, ``checks/signoff_inputs.txt``:
  the release's sign-off records predate the speed grade's edits of
  ``constraints/toa_chain.sdc`` and ``constraints/toa_combiner_func.sdc`` and
  the GDS merge without header timestamps (commit 10520d5), which rewrote
  ``build/toa_chain/final.gds``. Its other 240 files were made.
- At 1.2 GHz only ``make -n`` and two checks ran. ``make check-flat-timing
  GRADE=1200`` failed as it should, because the top's sign-off run of that
  grade holds no layout yet (``signoff_extraction: FAIL toa_combiner_1200: no
  run name or checksum of build/toa_combiner_1200/final.def``). The flow's
  estimate on the layouts then in the build (final DEFs ``b44fc80c1765`` and
  ``ed351a34ffdf``) read -31.1 ps flat ``func`` setup at SS, on a path
  through no partition pin (+12.9 ps through one), and +14.2 ps hold at FF. It is not a sign-off figure. No 1.2 GHz
  package was made, since the partition's 1.2 GHz views and the top's sign-off
  run did not exist yet.
