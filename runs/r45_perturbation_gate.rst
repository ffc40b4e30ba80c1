r45 Perturbation gate
=====================

Release 1.3's 1.2 GHz top, built with its spine one site wider, missed
``res_data[23]`` by 8.4 ps and the hold of ``scan_in[3]`` into ``u_chain_0``
by 5.0 ps (r33), and the derivative's perturbed build lost 29 ps (r39). For
release 1.6 every level was built a second time one placement site wider and
timed by sign-off's timing group. ``make perturb`` builds the grade's
partition with ``OUTLINE_EXTRA_SITES=1`` and its top with
``SPINE_EXTRA_SITES=1`` (``make perturb-tall`` for the derivative), each in a
folder of its own at eight threads from the same flow as the layout, and runs
``signoff run ... --only timing`` with its own ``--out``. The layouts' figures
are the timing groups of their ``--record`` runs (r47), which ran the same
checks on the same files; no separate ``--only timing`` run of the layouts
was made. The 1.2 GHz perturbed top was timed with the partition views of the
clean clone's 1.2 GHz partition, the same layout as the working build's.

.. list-table:: Perturbed builds
   :header-rows: 1

   * - Level
     - Perturbed outline
     - Timing group
   * - ``toa_chain``, ``toa_chain_1200``
     - core 0.054 um wider, die 107.622 x 104.22 um, 11,216.4 um2
     - 8 checks passed, each grade
   * - ``toa_combiner``, ``toa_combiner_1200``
     - spine 38.502 um, die 482.922 x 224.64 um, 108,483.6 um2
     - 8 checks passed, each grade
   * - ``toa_combiner_tall``
     - spine 44.064 um, die 261.36 x 443.34 um (timing only)
     - 8 checks passed

Worst setup and hold by path group (``scripts/compare_timing.py``), layout
against perturbed build, in ps. The ``path delay`` group (reset and crossing
bounds, 450 ps or more of slack) is left out, TT lies between SS and FF, and
shift setup keeps over 3.3 ns in every build.

.. code-block:: text

   toa_chain           func SS setup clk_core     +39.0  ->  +29.1    -9.9
                       func SS hold  clk_core     +41.7  ->  +41.4    -0.3
                       func FF hold  clk_core     +16.0  ->  +15.5    -0.5
   toa_chain_1200      func SS setup clk_core      +8.7  ->   +8.3    -0.4
                       func SS hold  clk_core     +33.3  ->  +36.9    +3.6
                       func FF hold  clk_core     +14.1  ->  +14.1     0.0
   toa_combiner        func SS setup clk_core     +53.6  ->  +52.5    -1.1
                       func SS setup clk_fabric  +244.8  -> +305.3   +60.5
                       func FF hold  clk_core     +14.2  ->  +14.0    -0.2
                       func FF hold  clk_fabric   +16.3  ->  +16.4    +0.1
                       shift SS hold clk_fabric   +53.6  ->  +40.0   -13.6
                       shift FF hold clk_core     +14.2  ->  +14.0    -0.2
   toa_combiner_1200   func SS setup clk_core     +14.1  ->  +38.7   +24.6
                       func SS setup clk_fabric  +273.5  -> +269.3    -4.2
                       func FF hold  clk_core     +14.5  ->  +14.5     0.0
                       func FF hold  clk_fabric   +16.8  ->  +17.0    +0.2
                       shift FF hold clk_core     +14.5  ->  +14.5     0.0
   toa_combiner_tall   func SS setup clk_core     +48.4  ->  +31.9   -16.5
                       func SS setup clk_fabric  +360.1  -> +311.8   -48.3
                       func FF hold  clk_core     +10.3  ->  +15.7    +5.4
                       func FF hold  clk_fabric   +17.8  ->  +16.9    -0.9
                       shift FF hold clk_core     +10.3  ->  +15.7    +5.4

Every perturbed build passes, and no group moves by more than its margin on
the layout: the largest core-clock setup loss is 16.5 ps (derivative, margin
48.4 ps), no hold at FF drops by more than 0.9 ps, and the largest hold loss,
13.6 ps on the 1.1 GHz top's fabric clock in shift at SS, leaves 40.0 ps. Release 1.3's 1.2 GHz
top had moved by some 46 ps.

Two misses on the way were traced and fixed where they arose. The
derivative's first 44 um layout kept only +2.3 ps on its far rows' estimator
inputs and its perturbed build missed them by 12.4 ps; the partition's setup
time at ``cir_valid`` had grown since its corrected flow stopped
over-repairing that input, and at 1.1 GHz the partition's estimator inputs
now get 560 ps (r44). The first release 1.6 layouts of the wide tops had
passed too, the 1.1 GHz top with +19.6 ps on ``cir0_valid`` and +26.9 ps
perturbed, the 1.2 GHz top with +23.9 ps and +26.4 ps, but both were built
on partitions that the budget change then replaced; the figures above are
the final layouts'.
