r21 The released layouts at 0.833 ns
===================================

Before any change for the 1.2 GHz grade we timed the layouts of release 1.1
with the grade's constraints: ``clk_core`` at 0.833 ns with 25 ps of setup
uncertainty in ``func``, and every port budget in absolute time as released.
Each reading uses sign-off's extraction of the released layouts.

.. list-table:: Release 1.1 layouts at 0.833 ns, SS with OCV, in ps
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Run
   * - ``toa_chain``
     - -41.2
     - +14.0
     - sign-off timing of ``toa_chain_1200`` with ``-D layout=toa_chain``
   * - ``toa_combiner``
     - -3.4
     - +14.7
     - sign-off timing of ``toa_combiner_1200`` on the released top, with
       partition views written at 0.833 ns from the released partition
   * - flat, ``func`` SS
     - -41.7
     - +40.5
     - ``flow/handoff/flat.tcl`` with ``GRADE=1200`` on both final netlists
       and sign-off's SS extraction of each level
   * - flat, partition pins only
     - +10.8
     -
     - the same session, worst of the 2,272 partition pins

The runs were, from the checkout's root at commit 7319b41:

.. code-block:: text

   signoff run signoff/toa_chain_1200.toml --only timing -D layout=toa_chain -j 4 --out build/gap/toa_chain_1200
   signoff run signoff/toa_combiner_1200.toml --only timing -D layout=toa_combiner -D partition=gap/toa_chain -j 4 --out build/gap/toa_combiner_1200

The views in ``build/gap/toa_chain/views`` were written by
``flow/toa_chain/views.tcl`` with ``GRADE=1200`` from the released
``finish.odb`` and sign-off's extraction of release 1.1, one corner and mode
a session, and merged by ``flow/toa_chain/merge_views.py``.

Partition
---------

In our own session on the released database with sign-off's SS extraction
and the grade's SDC, 274 endpoints fail, with a total of -4.56 ns. Every one
lies in the interpolators' multiplier step or the power stage after it.

.. list-table:: Failing endpoints of the released partition at 0.833 ns
   :header-rows: 1

   * - Start, end
     - Endpoints
   * - ``u_segment*_interpolator.window`` to the partial products ``gen_part``
     - 121
   * - ``u_calibration.coefficients`` to ``gen_part``
     - 72
   * - ``gen_part`` to the interpolator's sums
     - 46
   * - interpolated sample and squares into ``u_power``
     - 31
   * - into ``scan_out`` (functional path to the last flop)
     - 4

The worst path runs from ``u_calibration.coefficients[35]`` through 18
cells (six ``FAx1``) to ``gen_part[0].low_low[2][14]``. The window paths
start at an RVT scan flop (107 ps from clock to output) and keep several RVT
full adders and complex gates, which the 1.1 GHz repair never needed to
swap. The coefficients' registers are clocked about 50 ps after the
interpolator's, since they sit on the ungated tree while the datapath is
behind its clock gate.

Top and flat
------------

The top's worst path in its own timing is the threshold compare, from
``u_adder_tree.power[0]`` through 21 complex gates to
``u_detector.after_pending`` (-3.4 ps). Flat timing agrees with the levels:
its worst paths are the partition's own (-41.7 ps), and every path through a
partition pin passes. The worst pin is ``u_chain_7/cir_data[19]`` (+10.8
ps), and ``cir2_valid`` into ``u_chain_2/u_ingest.cir_ready`` has +11.6 ps.
The impulse-response port paths, held to the absolute 360 ps budget, are not
the grade's limit on sign-off's extraction.

What follows
------------

Every failing path is logic depth timed on cells that could be faster in
the same footprint, and the SLVT share over all levels stood at 10.9% of the
28% allowed. The first attempt is therefore the grade's own flow with no
change but the clock (run r25).
