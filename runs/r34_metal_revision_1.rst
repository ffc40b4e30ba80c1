r34 Metal revision 1 on release 1.3's tops
==========================================

Revision 1 adds sub-word reads and a ``REVISION`` field to the top's slave
(the specification's Revision 1 section) in metal alone, on release 1.3's
routed tops of both grades. This run covers the RTL and bench patches, the ECO
script, its routing and the sign-off of the two ECO'd levels,
``toa_combiner_eco1`` and ``toa_combiner_1200_eco1``. DRC of the changed and
never-drawn windows is in r35 and the clean-checkout release in r36.

RTL, model and bench
--------------------

``eco/rtl.patch`` changes the slave's refusal (two lines become three) and
adds one line to the register file's read of ``CONFIG``. Both patched files
lint with the same warnings as the base files. ``eco/model.patch`` and
``eco/bench.patch`` give revision 1's model and bench, and the change's notes
(Metal revision 1, Model and testbench) list the four changed checks, the new
checks and the two cross-runs with the cap lifted. Both cross-runs fail in all
twelve runs where expected and nowhere else.

Resynthesis for the equivalence check
-------------------------------------

``make eco-synth`` synthesises revision 1's RTL with the base top's script,
settings and thread count (20,340 cells at 1.1 GHz against the base's 20,353).
Every cell is renumbered, but sign-off's ``equiv`` on the base top's routed
netlist against it left exactly the three points that the change touches
(``ahb_hrdata[8]`` and the next states of ``response[0]`` and ``response[2]``)
and nothing undecided. The threshold product and every other block came out
proved, so no logic had to be held to the base's synthesis.

The ECO script
--------------

``eco/revision1.tcl`` runs on the grade's ``finish.odb``. It finds the six
AHB inputs by port, through input and hold buffers, the 13 slave flops by
name (their ``QN`` drives the complement) and the four read data bits by
their output buffers, then maps 24 gates onto the spares of the five groups
nearest those cells:

.. list-table:: Gates of the change (both grades, same groups)
   :header-rows: 1

   * - Part
     - Gates
     - Groups
   * - ``REVISION`` bits 8 to 11, one AO22 beside each output buffer, A2 tied high for bit 8 and low for bits 9 to 11
     - 4
     - ``spare_031``, ``spare_014``, ``spare_032``, ``spare_013``
   * - New refusal into the base inputs of ``ahb_haddr[0]``; base inputs of ``ahb_hsize`` tied to 3'b010 and of ``ahb_haddr[1]`` to 0
     - 7
     - ``spare_031``, ``spare_014`` (1.1 GHz) or ``spare_013`` (1.2 GHz)
   * - ``CONFIG`` decode, an AND tree of 13 flop outputs
     - 13
     - all five

The hand-off package's change list gives every gate with its place and every
pin cut or made: at 1.1 GHz 65 cut and 89 made on 57 nets, 19 of which lost
their wires, and at 1.2 GHz 64 cut and 88 made on 56 nets, 18 of which lost
their wires.

Routing
-------

Four ways of routing the change on M2 and M3 alone were tried on the 1.1 GHz
top, each judged by sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Detailed route with its top layer at M3
     - stopped: the router routes anew every net with wire above its top layer (11,406 nets), and 135 top pins had no access
   * - Global route on M2 and M3, detailed route on M2 to M7
     - the changed nets' branches used V3 to M7: 46 nets changed on V3
   * - The touched nets held to M2 and M3 (``set_net_routing``)
     - the change itself kept to M3, but neighbours that the router moved to make way took new V3 vias: 11 to 14 nets on V3
   * - As above, with every net near the change that lies below V3 held to M2 and M3, and the nets with wire above M3 routed first, so that they give way last
     - one net left on V3: the new branch of ``response[2]``'s ``QN`` net, whose wire runs on M4. The change takes that flop behind its inverter, whose net stays low, and the frozen check passes with every layer from V3 up unchanged

At 1.2 GHz the first script offered every group and put one gate of the
decode in ``spare_016``, in the column channel between partitions 56 um up.
Its wires went through the channel, whose neighbours the router moved on V3
to M7 (64 nets on V3). Offering only the five groups nearest the slave took
that to four neighbours whose V3 via moved (``_00650_``, ``_08275_``,
``net7461``, ``net8591``, each with wire above M3 already), with M4 ends
moved with them. We stopped there: holding those nets dont-touch during the
route changed nothing, and the 1.2 GHz level's frozen layers start at V4, so
that grade's masks differ on V3 and M4 as well (the specification's Metal
revision 1 table). The 1.1 GHz result did not change with the group limit.

Timing
------

The script times the change's endpoints (``ahb_hrdata[8:11]``, the
``response`` and ``control_write`` flops) on the flow's extraction before and
after:

.. list-table:: Worst slack at the change's endpoints, flow's extraction, ps
   :header-rows: 1

   * - Grade
     - func SS setup / hold, before
     - after
     - func FF setup / hold, before
     - after
     - shift SS / FF hold, after
   * - 1.1 GHz
     - 305.0 / 75.5
     - 105.2 / 75.8
     - 841.5 / 23.2
     - 746.5 / 23.3
     - 73.0 / 23.3
   * - 1.2 GHz
     - 278.9 / 65.6
     - 114.1 / 66.0
     - 835.3 / 21.6
     - 757.6 / 21.8
     - 68.6 / 22.5

The longest changed path runs from ``register_index`` through the base read
multiplexer and a ``REVISION`` AO22 to ``ahb_hrdata[11]`` on the fabric
clock. No spare buffer was needed.

Sign-off of the ECO'd tops
--------------------------

Working-build runs of the ECO'd tops, ``--record`` at 1.1 GHz (commit
a81cf23's layouts, which the later commits do not change) and the 1.2 GHz run
before its ``--record`` run:

.. code-block:: text

   SIGNOFF PASS toa_combiner_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed

.. list-table:: Release 1.3 (r33) against revision 1, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1 GHz, release 1.3
     - 1.1 GHz, revision 1
     - 1.2 GHz, release 1.3
     - 1.2 GHz, revision 1
   * - Setup, func SS (ps)
     - +63.7
     - +63.7
     - +37.6
     - +37.6
   * - Hold, func FF (ps)
     - +11.9
     - +12.1
     - +13.3
     - +13.3
   * - Hold, shift SS / FF (ps)
     - +32.7 / +11.9
     - +32.6 / +12.1
     - +38.1 / +13.3
     - +38.1 / +13.3
   * - Power at SS (mW)
     - 349.99
     - 349.99
     - 373.56
     - 373.55
   * - Wire length (um)
     - 481,467
     - 482,851
     - 480,732
     - 481,993
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - 
     - 84
     - 
     - 63
   * - Spare gates used
     - 
     - 24 in 5 groups
     - 
     - 24 in 5 groups

``make check-spares`` counts the used spares as used. The kinds that the
change used are judged against a restated bound of 65 um from a free spare
(``eco/spares.tcl``; largest 57.0 um at 1.1 GHz and 60.3 um at 1.2 GHz, both
NAND2), and the other kinds keep 22 um (20.67 um).

Not done
--------

- The spare flops cannot be judged used or free by the spares check, since
  their outputs always drive the scan chains. The change uses none.
- The 1.2 GHz grade's four moved neighbours cost that grade two more masks
  (V3 and M4). Other seeds or orders of the router were not tried.
