r39 Tall derivative: closure and sign-off
=========================================

The tall derivative's layout (r38's floorplan, 48 um spine) through the clock
tree, hold, routing and ECO stages, its sign-off, the perturbed build and the
record run of the sign-off command. The layout was built in the working
build at commit 114a6d2 at eight threads; the clean clone of r41 built the
same layout (MD5 9e3e7dd96eb5128add6b6404bb3efea4 for the DEF and
426a56a45d04dbeafa4865b0a9628780 for the GDS).

Closure
-------

.. code-block:: text

   cts: tree built, setup -93.4 ps, TNS -1096.6 ps, hold 4.9 ps
   cts: repaired, setup -3.0 ps, TNS -3.0 ps, hold -9.6 ps
   hold: repaired, setup -5.4 ps, TNS -5.4 ps, hold 40.4 ps at the slow and 8.0 ps at the fast corner
   hold: scan shift repaired, hold 40.4 ps at the slow and 12.7 ps at the fast corner
   routed: repaired, setup 11.4 ps, TNS 0.0 ps, hold 40.4 ps at the slow and 13.2 ps at the fast corner
   routed: 0 router violations, 0 antenna violations
   eco: 67 cells changed, 128 nets routed again
   eco: 0 router violations
   final: slow setup 43.0 ps, TNS 0.0 ps, hold 40.0 ps
   final: fast setup 243.2 ps, TNS 0.0 ps, hold 14.9 ps
   final: 30806 cells, RVT 22161 (71.9%), LVT 3541 (11.5%), SLVT 5104 (16.6%)

The trunk of each clock runs from its west pin along the 5.94 um channel to
the hub at the spine's middle (x 133.716 um, at the die's mid-height), two
buffers a clock. The partitions' clock pins arrive at 246.5 to 264.5 ps after
the tree (trial route, r38) and 251.8 to 252.1 ps on the finished layout
(``make top-clock-report``, flow's extraction); every pin is within 194 um
of the hub.

The 44 um spine closed timing too, but left 23 pins over the slew limit
after its ECO stage, near the spine's middle, and every repair that we tried
there broke detailed routing (r38). Its sign-off also found 763 nets without
parasitics: the far rows' repeaters were named after their ports, brackets
included, and the parasitics' readers took those names for buses. The
repeaters' names now leave the brackets out.

Sign-off
--------

The working build's whole run with ``--record`` (``build/signoff_tall_record``,
eight cores) wrote the derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN toa_combiner_tall (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 1.1762e+05 (at most 1.1e+05) [open: ...]
   PASS  drc          3 of 3 items passed, 1947 s
           note: the deck ran on 243 of the die's 1215 windows; --seed draws others

.. list-table:: Sign-off figures of the derivative
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +49.5 ps, ``u_detector.power_after[0]`` to ``u_fit.slope[15]``
   * - Worst estimator path, SS
     - +51.9 ps, ``cir5_valid`` into ``u_chain_5`` (far row)
   * - Hold, FF (both modes)
     - +14.8 ps, ``u_result.res_data[9]`` to ``u_result.res_data[8]`` (scan input)
   * - Mean clock latency of the registers, SS / TT / FF
     - ``clk_core`` 403.0 / 301.5 / 244.7 ps, ``clk_fabric`` 298.4 / 227.2 / 187.1 ps
   * - Register skew, port-register skew, worst clock-pin slew
     - 75.3 ps, 14.1 ps, 27.9 ps
   * - Static drop of the top's cells at SS
     - VDD 1.357%, VSS 1.490% (at most 2.2%)
   * - Power at SS on the workload
     - 350.85 mW
   * - Cells placed at the top, die
     - 30,806; 117,619 um2

Only the area goal is open; it stands in ``signoff/pending`` with its reason.
The working runs before it (``--only`` groups at 114a6d2) gave the same
figures.

Perturbed build
---------------

``make perturb-tall`` builds the derivative again with its spine one site
wider (``SPINE_EXTRA_SITES=1``, die 265.356 um wide) from the same partition
and netlist, and times it by sign-off's timing group.

.. list-table:: Released derivative and one site wider, sign-off at SS and FF
   :header-rows: 1

   * - Figure
     - 48.006 um spine
     - 48.060 um spine
   * - Setup, func, SS
     - +49.5 ps (``u_detector.power_after[0]`` to ``u_fit.slope[15]``)
     - +20.3 ps (``u_adder_tree.quad_sum[51]`` to ``u_adder_tree.power[34]``)
   * - Hold, FF
     - +14.8 ps
     - +14.5 ps
   * - Mean clock latency of the registers, SS
     - 403.0 ps
     - 405.5 ps
   * - Flow's final setup at SS (flow's extraction)
     - +43.0 ps
     - +2.1 ps
   * - Cells of the top
     - 30,806
     - 31,733
   * - Timing group
     - PASS
     - PASS, 8 checks

The closure holds under the small change of placement; the worst path moved
from the detector to the adder tree and lost 29 ps, so a change of the top's
placement needs its own sign-off.

Power and drop
--------------

Sign-off's drop analysis at SS fed from the bump list
(``signoff/toa_combiner_tall.bumps.toml``: 94 VDD and 93 VSS bumps, 16 um
pads, rows over each of the four bands of SRAMs) gives the top's own share
as VDD 1.357% (8.55 mV, at ``u_chain_1``) and VSS 1.490% (9.39 mV, at
``u_chain_2``) against 2.2%. With the partition's own 0.247% and 0.246% (r33), ``make
check-drop-sum`` gives VDD 1.604% and VSS 1.736% over both levels against 3%
(r41).
``runs/toa_combiner_tall_drop_map.png`` (``make top-drop-map``, made by
``scripts/drop_map.py`` from sign-off's voltage tables) shows the top's
cells, VDD on the left and VSS on the right, red at 2.2% of 0.63 V. Power at
SS on the workload is 350.85 mW (partitions 341.12 mW).

Not done
--------

- The far rows' estimator paths are judged at sign-off through its worst
  paths (``cir5_valid`` +51.9 ps at SS, the worst estimator path) and
  through the flow's report of every group at placement and after the tree
  (r38); a per-group table from sign-off's timer was not made.
