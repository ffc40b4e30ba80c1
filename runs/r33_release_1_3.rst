r33 Release 1.3
===============

Release 1.3 puts spare cells into both levels (r31) and builds the top's
clock trunk from the floorplan (r30), in both speed grades, with the RTL,
outlines and pins of release 1.2.

Sign-off with the record
------------------------

The working build (eight threads, the two grades side by side) ran whole
sign-off runs of all four levels with ``--record`` on the layouts of commit
7895780, then ``make checks`` of each grade. Every run gave SIGNOFF PASS and
every project check passed. Commit 949a0c2 adds the record.

.. list-table:: Sign-off at SS (setup) and FF (hold), ps, before and after
   :header-rows: 1

   * - Level
     - Release 1.2 setup / hold
     - Release 1.3 setup / hold
     - Power at SS, 1.2 / 1.3
   * - ``toa_chain``
     - +32.5 / +14.0
     - +24.8 / +16.5
     - 42.43 / 42.64 mW
   * - ``toa_combiner``
     - +70.3 / +14.7
     - +63.7 / +11.9
     - 347.82 / 349.99 mW
   * - flat, 1.1 GHz
     - +32.0 / +14.0
     - +24.3 / +12.0
     -
   * - ``toa_chain_1200``
     - +21.1 / +15.1
     - +16.1 / +13.8
     - 45.45 / 45.51 mW
   * - ``toa_combiner_1200``
     - +19.9 / +14.8
     - +37.6 / +13.3
     - 373.09 / 373.56 mW
   * - flat, 1.2 GHz
     - +19.3 / +14.8
     - +24.1 / +13.3
     -

.. code-block:: text

   figures: ... power_mw=42.64 period_ns=0.909 setup_slack_ns=0.024847 hold_slack_ns=0.016514 timed_endpoints=11108     (toa_chain)
   figures: ... power_mw=349.99 period_ns=0.909 setup_slack_ns=0.063656 hold_slack_ns=0.011925 timed_endpoints=23404    (toa_combiner)
   figures: ... power_mw=45.512 period_ns=0.833 setup_slack_ns=0.016138 hold_slack_ns=0.013824 timed_endpoints=11108    (toa_chain_1200)
   figures: ... power_mw=373.56 period_ns=0.833 setup_slack_ns=0.037579 hold_slack_ns=0.013327 timed_endpoints=23404    (toa_combiner_1200)
   drop_sum: PASS 1.812% on VSS over both levels at SS, of 0.63 V (at most 3%)                                          (1.1 GHz)
   drop_sum: PASS 1.932% on VSS over both levels at SS, of 0.63 V (at most 3%)                                          (1.2 GHz)
   vt_mix: PASS SLVT 11.08% of 198552 cells over all levels (at most 28%)                                               (1.1 GHz)
   vt_mix: PASS SLVT 17.94% of 199855 cells over all levels (at most 28%)                                               (1.2 GHz)
   scan_shift: PASS top, 36 chains, 26291 flops, lengths 653 to 1508                                                    (both)
   check-spares: PASS 12 kinds in groups of 13 at every level ... toa_chain largest distance 13.178 um of 15 um ...
     toa_combiner largest distance 20.674 um of 22 um                                                                    (both)

The partition's setup margin fell by 7.7 ps (1.1 GHz) and 5.0 ps (1.2 GHz)
with 416 fixed spares in its rows, and the 1.2 GHz top's rose by 17.7 ps with
the new tree. The latency, channels, layers, utilization, memory map and
four-state checks passed as before.

Clock latency
-------------

Sign-off's clocks check gives the mean arrival at the top's own registers,
which the port budgets count from and the integration note publishes.

.. list-table:: Insertion delay at SS, ps
   :header-rows: 1

   * - Clock and grade
     - Release 1.2
     - Release 1.3
   * - ``clk_core``, 1.1 GHz
     - 399.5
     - 399.0
   * - ``clk_fabric``, 1.1 GHz
     - 298.2
     - 298.9
   * - ``clk_core``, 1.2 GHz
     - 472.0
     - 469.9
   * - ``clk_fabric``, 1.2 GHz
     - 299.1
     - 275.8

The 1.2 GHz grade's fabric clock moved because its delay run is one stage
whose slowest cell leaves its registers 28 ps ahead of the target. The
integration note gives the new figure as a change for the chip.

Perturbation
------------

The 1.2 GHz top was built again with its spine one site wider
(``SPINE_EXTRA_SITES=1``, die 482.922 um wide), from the same partition and
netlist, and timed by sign-off (``--only timing``). ``make top-clock-report``
read both finished layouts on the flow's extraction.

.. list-table:: 1.2 GHz top, released spine and one site wider, SS
   :header-rows: 1

   * - Figure
     - 38.448 um
     - 38.502 um
     - Move
   * - ``u_chain_0`` to ``u_chain_7`` clock pins (flow's extraction)
     - 314.8 to 316.1 ps
     - 317.4 to 319.4 ps
     - +1.6 to +3.8 ps
   * - Mean of the top's registers (flow's extraction)
     - 497.0 ps
     - 499.3 ps
     - +2.3 ps
   * - Mean of all registers (flow's extraction)
     - 497.8 ps
     - 500.7 ps
     - +2.9 ps
   * - Mean of the top's registers (sign-off)
     - 469.9 ps
     - 473.8 ps
     - +3.9 ps
   * - Sign-off setup / hold
     - +37.6 / +13.3 ps
     - -8.4 / -5.0 ps
     -

We take 4 ps as the bound on the move of the latency at every partition
clock pin and of the registers' mean, against 40 ps between release 1.2's
layouts (r27) and 19 ps on r30's trace. The wider layout itself does not
close: ``res_data[23]`` misses its output budget by 8.4 ps at SS and the hold
of ``scan_in[3]`` into ``u_chain_0`` misses by 5.0 ps at FF. Neither path
runs through the moved part of the tree. They show that a small change of
placement can still move the 1.2 GHz grade's worst path by some 46 ps, more
than the released layout's +37.6 ps, so a change of the top's placement at
1.2 GHz needs its own sign-off, and that the scan inputs' hold rests on the
top's wire (r27).

Release builds
--------------

Each grade was built from a clean clone of commit 949a0c2 with an empty
build folder at eight threads, the two grades side by side: ``make signoff``,
then ``signoff run --release`` on both levels side by side, ``make handoff``
and ``make handoff-flat``.

.. list-table:: 1.2 GHz grade, commit 949a0c2
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff GRADE=1200``
     - SIGNOFF PASS at both levels (29 and 30 checks, the record compared),
       every project check PASS
     - 45 min 34 s
   * - ``toa_chain_1200`` and ``toa_combiner_1200`` with ``--release``
     - SIGNOFF PASS (29 and 30 checks)
     - 9 and 34 min
   * - ``make handoff-flat GRADE=1200``
     - PASS in both modes at SS, TT and FF, largest difference -2.4 ps
     -
   * - ``make handoff GRADE=1200``
     - 241 of 243 files; the top's view held to the top's own timing fails in
       ``shift`` at SS (-8.7 ps, hold of ``ahb_hready``) and TT (-6.0 ps)
       against the bound of 5 ps, and passes at FF (-4.6 ps) and in ``func``
     -

The final DEFs and GDS files equal the working build's (partition
``44275eff...``, top ``a64e74c9...``, MD5).

.. list-table:: 1.1 GHz grade, commit 949a0c2
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, first run
     - SIGNOFF PASS at the partition; the top's run was killed by the
       machine's memory limit, with three sign-off runs of the two clones
       and the working build's DRC runs at once, so the checks that read it
       failed
     - 26 min 22 s
   * - ``toa_chain`` and ``toa_combiner`` with ``--release``
     - SIGNOFF PASS (29 and 30 checks)
     - 11 and 34 min
   * - ``make signoff``, again in the same clone, which rebuilt nothing
     - SIGNOFF PASS at both levels (29 and 30 checks, the record compared),
       every project check PASS
     - 27 min 55 s
   * - ``make handoff``, ``make handoff-flat``
     - 243 files and a manifest naming 949a0c2, every view within 1.1 ps of
       the top's own timing in both modes; flat PASS in both modes at SS, TT
       and FF, largest difference -3.2 ps
     - 2 min

The final DEFs and GDS files equal the working build's (partition
``f433425b...``, top ``2eec84ba...``, MD5).

The view miss was not traced. It is the hold arc of ``ahb_hready`` on the
fabric clock, whose 1.2 GHz tree now arrives 23 ps earlier than in release
1.2 (see Clock latency), and it is listed in ``signoff/pending``.

What was not run
----------------

- The perturbation was run at 1.2 GHz only, and timed by sign-off's timing
  checks alone.
- DRC over every window is in r32.
