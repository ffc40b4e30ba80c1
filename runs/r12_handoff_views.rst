r12 Hand-off package and the top's timing views
================================================

``make handoff`` writes the package for chip integration into
``build/handoff`` from the routed layouts and the sign-off runs as they
stand, and builds no layout. For each level it holds the GDS, the LEF
abstract, Liberty views at the slow, typical and fast corners, the final
netlist and one with supply connections, sign-off's SPEF at SS, TT and FF,
the constraints of both modes with sign-off's effective SDC, our own timing
reports per mode and corner beside sign-off's, and the drop reports.
``MANIFEST.tsv`` lists every file with its size, checksum, maker, source and
commit, and every file that could not be made with its reason, in which
case the target fails.

The top's abstract and timing views are new. The abstract takes the M9
straps as supply pins (93 for VDD, 92 for VSS), since the chip's bumps land
there, and blocks M1 to M9 over the die. Each timing view is written in a
session of its own from ``finish.odb``, with the partition's view of the
same corner, sign-off's extraction of that corner and the functional SDC
without its ``set_driving_cell`` lines.

Figures below come from the layouts in the build folder at commit 9a3b011
and their whole sign-off runs, both SIGNOFF PASS (top setup +70.3 ps, hold
+14.7 ps). The top was rebuilt at that commit. The partition is unchanged
since run r06, and its sign-off run of this build repeats r06's figures. The
package's ``checks/signoff_inputs.txt`` compares the checksums that each
sign-off run recorded with the files that the package reads. It found no
change here, and six changed inputs while ``build/signoff/toa_combiner``
still held the run of the r06 top.

Top views against the top's own timing
--------------------------------------

Each view is read back as the one cell of a harness with the top's ports and
its functional SDC, and every port's worst setup and hold slack is compared
with the top's own timing at that corner. The harness has no registers, so
its budgets count from the clock port, while the top's own timing counts
them from a reference register's arrival with reconvergence credit to each
launching or capturing register. The comparison therefore holds each port's
external timing equal: an input compares its slack plus its arrival at the
port, and an output compares its data arrival. Reconvergence credit is left
out of both port tables. A first version kept it, and ``ahb_hreadyout``
then read 8.2 ps apart at TT, because its worst path by slack came from
another register than its earliest arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, largest difference
     - Hold, largest difference
     - Verdict (bound 5 ps)
   * - slow (SS)
     - -1.6 ps (``ahb_hrdata[1]``)
     - -0.8 ps
     - PASS, 1,408 rows
   * - typical (TT)
     - +1.2 ps (``scan_in[4]``)
     - -0.4 ps
     - PASS, 1,408 rows
   * - fast (FF)
     - -1.3 ps (``ahb_hrdata[1]``)
     - -0.4 ps
     - PASS, 1,408 rows

The reset pins are listed but not judged at setup. The SDC bounds them by
``set_max_delay -ignore_clock_latency``, which a timing model cannot hold,
and the view reads them 367 and 268 ps optimistic at SS (``rst_core_n`` and
``rst_fabric_n``), 231 and 181 ps at FF. A chip-level check of those two
bounds must time the top's own netlist. ``make handoff-views-case`` reads
the slow view into the harness at the fast corner, and the check refuses it:

.. code-block:: text

   views: FAIL slow view at FF, largest difference -663.5 ps (setup, ahb_hrdata[0]) over 1408 rows, bound 5 ps; 1320 over the bound, 0 rows in one table only

Partition views against flat timing
-----------------------------------

Every partition pin (1,136, both sides) is timed flat from both final
netlists with sign-off's extraction of each level, and in the top's own run
with the partition's views. The figures are the views' slack minus the flat
slack, with paths between registers apart from paths that start or end at a
top port.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, between registers
     - Hold, between registers
     - Setup, with a top port
     - Hold, with a top port
   * - func SS
     - -10.6 to +3.0 ps
     - -3.4 to +9.0 ps
     - -27.9 to +2.3 ps
     - -12.6 to +13.7 ps
   * - func TT
     - -7.0 to +2.4 ps
     - -2.5 to +6.3 ps
     - -16.6 to +2.9 ps
     - -13.1 to +6.6 ps
   * - func FF
     - -5.2 to +1.8 ps
     - -2.3 to +4.4 ps
     - -13.3 to -0.7 ps
     - -14.7 to +3.2 ps
   * - shift SS
     - -10.6 to +3.0 ps
     - -3.4 to +9.0 ps
     - -27.9 to +278.4 ps
     - -12.6 to +13.7 ps
   * - shift TT
     - -7.0 to +2.4 ps
     - -2.5 to +6.3 ps
     - -16.6 to +187.0 ps
     - -13.1 to +9.9 ps
   * - shift FF
     - -5.2 to +1.8 ps
     - -2.3 to +4.4 ps
     - -13.3 to +134.7 ps
     - -14.7 to +9.8 ps

The scan outputs now read -6.7 to -3.8 ps at setup and +3.1 to +5.1 ps at
hold at SS, -3.3 to -1.5 ps and +0.2 to +2.6 ps at FF, with the least flat
slack +267.6 ps at SS setup. The largest gaps are on ``cir_ready``, whose
budget counts from the reference register's arrival. At SS flat timing takes
that register inside a partition
(``u_chain_6/u_segment0_interpolator.gen_part[1].high_high[1][14]``), and
the views' run takes one at the top (``u_detector.power_history[10][25]``),
the effect that run r08 describes. In shift the partition is still timed by
its functional view, which cannot show the test-mode reset path inside it,
and ``rst_core_n`` reads up to 278 ps optimistic there.

``make handoff-flat`` holds these figures to 5 ps and fails at every mode
and corner:

.. code-block:: text

   flat: FAIL func SS, largest difference -27.9 ps (setup, u_chain_6/cir_ready) over 2272 rows, bound 5 ps; 388 over the bound, 0 rows in one table only
   flat: FAIL func FF, largest difference -14.7 ps (hold, u_chain_4/cir_ready) over 2272 rows, bound 5 ps; 557 over the bound, 0 rows in one table only

A positive figure is a pin where the views read optimistic: in the
functional mode up to +3.0 ps at setup and +13.7 ps at hold (``cir_ready``
at SS). ``make handoff-flat-case`` shows the check refusing flat timing at
SS against the views at FF.

Drop
----

The drop reports read sign-off's voltage and current tables and logs, list
the 20 worst instances of each rail, and sum the worst drop of the two
levels, as a share of sign-off's 0.70 V supply. The top's worst instances
are the partitions' own supply pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum
   * - VDD
     - 1.565 mV (0.224%)
     - 8.085 mV (1.155%)
     - 1.379%
   * - VSS
     - 1.395 mV (0.199%)
     - 9.038 mV (1.291%)
     - 1.490%

What is open
------------

- ``make handoff-flat`` fails at every mode and corner, as above.
- The reset pins' delay bounds are not held by the top's view.
- The withdrawn-macro check and the memory-map check pass on the four
  netlists of the package.
