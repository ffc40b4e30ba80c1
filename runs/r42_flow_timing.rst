r42 The flow times as sign-off does
===================================

The port budgets of every level count from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks when the constraints are read.
Up to release 1.5 the stage scripts read the constraints when they opened a
database and read the wires afterwards (placement estimate, global route or
extracted SPEF), so the reference was picked on a tree without wires, and a
``set_load`` of a later read stayed wrongly timed until the wires were read
again. On the tall derivative a spare flop that the routed tree put 100 ps
late became the reference and the flow read the far rows' estimator paths up
to 120 ps pessimistic (r38).

Every stage that times or repairs now calls ``time_on_wires``
(``flow/common/wires.tcl``): it reads the stage's wires, then the constraints,
then the wires again. The partition's clock tree, hold, route, ECO and finish
stages and its timing views do so, and so do the top's clock tree (after the
tree, on the trial route and for its reports), hold, route, ECO (before the
repair and again after the clock balance) and finish stages and the boundary
report after the tree. The finish stages write the worst path of each path
group per mode and corner, and ``scripts/flow_vs_signoff.py`` sets them beside
sign-off's reports of the same layout. Every layout of release 1.6 was built
by this flow at eight threads in the working build (commits 7a3a9ec to
ba81ca5); the sign-off runs are the ``--record`` runs of r47.

Shift mode
----------

OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
a flow on that timer leaves the registers behind such a gate untimed in
shift. The router's timer does time them: on the 1.1 GHz partition with the
shift constraints read and ``scan_en`` held at 1, ``report_checks -to
u_ingest.beat_data[0]$_DFF_P_/SI`` (a register behind ``u_ingest_gate``)
gave the path with +36.0 ps of hold and +9,539 ps of setup, and the same with
``scan_en`` free. The flow therefore keeps ``scan_en`` held in shift as
sign-off does. A first build that freed ``scan_en`` at the top's shift hold
repair padded functional paths that no mode has (1,650 more cells on the
1.1 GHz top) and was dropped.

Spare flops
-----------

The top's spare flops keep their own tap, since they stand in every part of
the rows and would deepen the registers' tree: a first build that put them on
the registers' tap raised the 1.1 GHz top's register latency from 427 to
476 ps. The tap is now fed from the delay run and balanced like a clock gate,
once the delay run stands. Release 1.3 had them 24 to 38 ps after the
registers' mean and the derivative 100 ps.

.. code-block:: text

   toa_combiner       cts: spares 420.5 to 430.0 ps, registers 421.2 to 426.2 ps (placement estimate after the tree)
                      eco: spares 414.2 to 436.6 ps, registers 416.7 to 435.3 ps (extracted routed wires)
   toa_combiner_1200  cts: spares 490.8 to 499.4 ps, registers 487.4 to 493.8 ps
                      eco: spares 484.8 to 521.3 ps, registers 489.0 to 510.3 ps
   toa_combiner_tall  cts: spares 423.4 to 430.7 ps, registers 420.0 to 427.8 ps
                      eco: spares 418.1 to 436.3 ps, registers 416.9 to 439.7 ps

After the tree the spares lie within the registers' spread or within 6 ps of
it. On the routed wires they lie within the registers' spread on the
derivative and within 2.5 ps of it on the 1.1 GHz top, but reach 11 ps past
the latest register on the 1.2 GHz top: the balance is set on the placement
estimates, and the spare tree, one tap for 50 flops in every part of the
rows, spreads wider on its routed wires than the registers' tree in the
spine. The ECO stage only resizes balance buffers that exist. The spares
carry no functional path; they sit on the scan chains, whose shift hold
sign-off passed at every level (r47).

Flow against sign-off
---------------------

``Flow`` is the finish stage's timing on the flow's extraction with the
partitions' flow views, ``sign-off`` the sign-off run's reports of the same
layout, in ps. The flow times SS and FF only. Rows marked ``**`` differ by
more than 10 ps and are traced below.

Before, release 1.3's layouts and sign-off runs (the old flow's finish
reports were functional only):

.. code-block:: text

   toa_chain          func SS setup clk_core    flow +18.2  sign-off +24.8   -6.6
   toa_chain          func FF hold  clk_core    flow +15.6  sign-off +16.5   -0.9
   toa_chain_1200     func SS setup clk_core    flow  -3.7  sign-off +16.1  -19.8 **
   toa_chain_1200     func FF hold  clk_core    flow +14.2  sign-off +13.8   +0.4
   toa_combiner       func SS setup clk_core    flow +49.4  sign-off +63.7  -14.3 **
   toa_combiner       func SS setup clk_fabric  flow +274.0 sign-off +309.6 -35.6 **
   toa_combiner       func FF hold  clk_core    flow +14.8  sign-off +11.9   +2.9
   toa_combiner_1200  func SS setup clk_core    flow +30.5  sign-off +37.6   -7.1
   toa_combiner_1200  func SS setup clk_fabric  flow +278.9 sign-off +319.8 -40.9 **
   toa_combiner_1200  func FF hold  clk_core    flow +13.9  sign-off +13.3   +0.6
   toa_combiner_tall  func SS setup clk_core    flow +43.0  sign-off +49.5   -6.5
   toa_combiner_tall  func FF hold  clk_core    flow +14.9  sign-off +14.8   +0.1

After, release 1.6 (the 1.2 GHz levels from the clean clone's runs of r47,
whose layouts the working build repeats by MD5):

.. code-block:: text

   toa_chain
   | func | SS | setup | clk_core | +30.9 | +39.0 | -8.1 |
   | func | SS | hold | clk_core | +42.0 | +41.7 | +0.3 |
   | func | FF | setup | clk_core | +128.6 | +137.7 | -9.1 |
   | func | FF | hold | clk_core | +16.2 | +16.0 | +0.2 |
   | shift | SS | setup | clk_core | +6092.5 | +6101.7 | -9.2 |
   | shift | SS | hold | clk_core | +42.0 | +41.7 | +0.3 |
   | shift | FF | setup | clk_core | +6384.6 | +6388.6 | -4.0 |
   | shift | FF | hold | clk_core | +16.2 | +16.0 | +0.2 |

   toa_chain_1200
   | func | SS | setup | clk_core | -1.9 | +8.7 | -10.6 ** |
   | func | SS | hold | clk_core | +33.6 | +33.3 | +0.3 |
   | func | FF | setup | clk_core | +76.1 | +81.2 | -5.1 |
   | func | FF | hold | clk_core | +14.3 | +14.1 | +0.2 |
   | shift | SS | setup | clk_core | +6158.4 | +6166.3 | -7.9 |
   | shift | SS | hold | clk_core | +33.6 | +33.3 | +0.3 |
   | shift | FF | setup | clk_core | +6419.3 | +6423.1 | -3.8 |
   | shift | FF | hold | clk_core | +14.3 | +14.1 | +0.2 |

   toa_combiner
   | func | SS | setup | clk_core | +43.8 | +53.6 | -9.8 |
   | func | SS | setup | clk_fabric | +209.8 | +244.8 | -35.0 ** |
   | func | SS | hold | clk_core | +39.2 | +39.3 | -0.1 |
   | func | SS | hold | clk_fabric | +53.8 | +53.6 | +0.2 |
   | func | FF | setup | clk_core | +266.8 | +256.5 | +10.3 ** |
   | func | FF | setup | clk_fabric | +799.9 | +816.4 | -16.5 ** |
   | func | FF | hold | clk_core | +14.2 | +14.2 | -0.0 |
   | func | FF | hold | clk_fabric | +16.9 | +16.3 | +0.6 |
   | shift | SS | setup | clk_core | +6044.1 | +5688.2 | +355.9 ** |
   | shift | SS | setup | clk_fabric | +3384.3 | +3420.8 | -36.5 ** |
   | shift | SS | hold | clk_core | +39.2 | +39.3 | -0.1 |
   | shift | SS | hold | clk_fabric | +53.8 | +53.6 | +0.2 |
   | shift | FF | setup | clk_core | +6335.4 | +6136.0 | +199.4 ** |
   | shift | FF | setup | clk_fabric | +3496.8 | +3514.7 | -17.9 ** |
   | shift | FF | hold | clk_core | +14.2 | +14.2 | -0.0 |
   | shift | FF | hold | clk_fabric | +16.9 | +16.3 | +0.6 |

   toa_combiner_1200
   | func | SS | setup | clk_core | +13.0 | +14.1 | -1.1 |
   | func | SS | setup | clk_fabric | +234.2 | +273.5 | -39.3 ** |
   | func | SS | hold | clk_core | +42.1 | +40.7 | +1.4 |
   | func | SS | hold | clk_fabric | +55.8 | +54.5 | +1.3 |
   | func | FF | setup | clk_core | +187.8 | +187.6 | +0.2 |
   | func | FF | setup | clk_fabric | +808.2 | +827.3 | -19.1 ** |
   | func | FF | hold | clk_core | +15.2 | +14.5 | +0.7 |
   | func | FF | hold | clk_fabric | +17.5 | +16.8 | +0.7 |
   | shift | SS | setup | clk_core | +6096.9 | +5780.3 | +316.6 ** |
   | shift | SS | setup | clk_fabric | +3357.1 | +3397.8 | -40.7 ** |
   | shift | SS | hold | clk_core | +42.1 | +40.7 | +1.4 |
   | shift | SS | hold | clk_fabric | +55.8 | +54.5 | +1.3 |
   | shift | FF | setup | clk_core | +6344.0 | +6174.6 | +169.4 ** |
   | shift | FF | setup | clk_fabric | +3475.9 | +3498.2 | -22.3 ** |
   | shift | FF | hold | clk_core | +15.2 | +14.5 | +0.7 |
   | shift | FF | hold | clk_fabric | +17.5 | +16.8 | +0.7 |

   toa_combiner_tall
   | func | SS | setup | clk_core | +42.1 | +48.4 | -6.3 |
   | func | SS | setup | clk_fabric | +323.1 | +360.1 | -37.0 ** |
   | func | SS | hold | clk_core | +37.1 | +37.4 | -0.3 |
   | func | SS | hold | clk_fabric | +53.8 | +53.1 | +0.7 |
   | func | FF | setup | clk_core | +253.1 | +226.6 | +26.5 ** |
   | func | FF | setup | clk_fabric | +859.4 | +875.9 | -16.5 ** |
   | func | FF | hold | clk_core | +10.2 | +10.3 | -0.1 |
   | func | FF | hold | clk_fabric | +18.2 | +17.8 | +0.4 |
   | shift | SS | setup | clk_core | +6017.2 | +5718.0 | +299.2 ** |
   | shift | SS | setup | clk_fabric | +3339.4 | +3383.0 | -43.6 ** |
   | shift | SS | hold | clk_core | +37.1 | +37.4 | -0.3 |
   | shift | SS | hold | clk_fabric | +53.8 | +53.1 | +0.7 |
   | shift | FF | setup | clk_core | +6321.5 | +6147.2 | +174.3 ** |
   | shift | FF | setup | clk_fabric | +3468.2 | +3491.7 | -23.5 ** |
   | shift | FF | hold | clk_core | +10.2 | +10.3 | -0.1 |
   | shift | FF | hold | clk_fabric | +18.2 | +17.8 | +0.4 |

The ``path delay`` group (the reset and crossing bounds) is left out above;
it agrees within 7.2 ps at every level. Hold agrees within 2.0 ps at every
level and in both modes. The binding core-clock setup agrees within 1.1 ps on
the 1.2 GHz top and reads 6.3 to 9.8 ps pessimistic on the 1.1 GHz partition,
the 1.1 GHz top and the derivative, where release 1.3's flow read the 1.1 GHz
partition and top 6.6 and 14.3 ps pessimistic.

Differences traced
------------------

* Output and input ports (``toa_chain_1200`` func SS setup, both clocks'
  ``clk_fabric`` rows at the top, the partitions' shift SS setup). The two
  timers pick the budgets' reference and its arrival differently. On the
  1.2 GHz partition's first layout of this release the flow's worst path was
  ``scan_out[0]`` at -1.5 ps, and with sign-off's SS parasitics read into the
  flow's timer it was still -1.5 ps, so the extraction is not the cause (on
  the final layout ``scan_out[2]``, -1.9 ps against +8.7 ps). The flow's timer captures the
  output at its reference register's early arrival, 169.2 ps, where the same
  register's arrival midway between early and late is 203.4 ps; sign-off's
  ``output_setup`` of that port was +16.0 ps. At the top's fabric clock
  sign-off took ``u_snapshot_fabric.acknowledge`` at 326.7 ps as the
  reference of ``ahb_hrdata[8]`` and the flow a coefficient register about
  100 ps earlier. On these ports the flow reads pessimistic, so its repair
  may do more than sign-off needs there.
* Core-clock setup at FF and in shift at the tops (FF +10.3 and +26.5 ps on the
  1.1 GHz top and the derivative, shift +170 to +356 ps on every top).
  The flow times the partitions by their functional views from the flow's
  extraction, sign-off by views of both modes from its own extraction. At FF
  the partition's setup time at ``cir_valid`` and ``cir_data`` differs by 10 to
  27 ps between the two views. In shift sign-off's worst path is ``rst_core_n`` into
  ``u_chain_7/rst_core_n``, an arc that only the partition's shift view has,
  so the flow does not time it; it passes with 5.69 ns or more at sign-off. Neither
  row binds.

Repair cells
------------

Cells that the flow's repair put in, by name in the final DEF (hold buffers,
repair buffers, slew buffers), release 1.3's layouts (the derivative's
release 1.5) against release 1.6's:

.. code-block:: text

   level              hold          rebuffer       load_slew      max_length
   toa_chain          609 -> 484    815 -> 682     8 -> 8         0 -> 0
   toa_chain_1200     514 -> 434    1147 -> 1272   5 -> 7         0 -> 0
   toa_combiner       740 -> 529    5304 -> 4282   1085 -> 1304   0 -> 6
   toa_combiner_1200  876 -> 1288   5663 -> 6240   1133 -> 1066   8 -> 4
   toa_combiner_tall  1150 -> 1400  4958 -> 5341   2296 -> 2464   55 -> 50

The partitions' hold buffers fell by 125 and 80 and the 1.1 GHz partition's
repair buffers by 133, since they were repaired on the tree and wires that
sign-off times; a first build of the 1.1 GHz partition on the corrected flow
alone, before its estimator budget changed, already had 561 hold buffers
against 609. The tops' counts also carry release 1.6's other changes (result
registers above their pins, the spare tap, revision 1's function, the
partition's new views and, on the derivative, the narrower spine), so they
are not the correction's alone. The 1.2 GHz top's hold buffers rose by 412,
ending on the adder tree's inputs from the partitions (246 endpoints against
198) and on scan paths into the fit and the register file (148 and 82
against 51 and fewer than 33). That rise was not traced further; hold at
sign-off is +14.5 ps.
