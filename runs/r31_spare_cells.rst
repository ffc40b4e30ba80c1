r31 Spare cells at both levels
==============================

Neither level held a spare gate or flop, so no change could be made in metal
alone once the base layers were made. Both levels now carry groups of 13
spare cells (the specification's section on spare cells gives the mix and
the reason for each kind), placed by a flow stage after the floorplan and
fixed there. This run covers the stage, its check and what the spares did to
the rest of the flow. The sign-off figures of the release's layouts are in
r33.

Placement
---------

The stage (``spares.odb``, after the scan swap in the partition and after the
power grid at the top) merges the floorplan's rows into rectangles and cuts
each into the fewest equal tiles whose centre lies within a radius of every
point of the tile. A group goes to the free place nearest each tile's centre,
two sites between its cells, and a tile already served by a group gets none.
The cells are fixed before global placement, so no later stage moves them.

.. list-table:: Spares of the release layouts (both grades alike)
   :header-rows: 1

   * - Level
     - Radius
     - Groups
     - Where
     - Largest distance to a spare of each kind (``make check-spares``)
     - Bound
   * - ``toa_chain``
     - 12 um
     - 32
     - 24 over the macro row, 2 in each of the four macro pin channels
     - 13.18 um (OAI21x1), 12.05 to 13.18 um over the 12 kinds
     - 15 um
   * - ``toa_combiner``
     - 20 um
     - 50
     - 12 in the spine, 13 in the row channel, 12 in the column channels, 13 in the south margin
     - 20.67 um (TIELOx1), 19.82 to 20.67 um over the 12 kinds
     - 22 um

The distances are sampled every 0.5 um or less, at most 0.353 um short of the
exact figure. Two strips of rows are narrower than the spare flop (1.35 um),
hold no group and are reported unjudged: the partition's 0.324 um strip east
of its last macro, up to 18.8 um from a spare, and the top's 1.134 um west
margin, up to 112 um from one. ``make check-spares-case`` refuses the
partition's DEF without its XOR2 spares and with every spare moved to one
corner.

.. list-table:: Share of each level at SS (``make spare-share``), macros and partitions not counted
   :header-rows: 1

   * - Level
     - Cells
     - Area
     - Leakage
   * - ``toa_chain``, 1.1 / 1.2 GHz
     - 416 of 21,178 (1.96%) / 416 of 21,307 (1.95%)
     - 45.7 of 3,154.2 um2 (1.45%) / of 3,158.8 um2 (1.45%)
     - 0.42% / 0.28%
   * - ``toa_combiner``, 1.1 / 1.2 GHz
     - 650 of 29,128 (2.23%) / 650 of 29,399 (2.21%)
     - 71.4 of 4,402.2 um2 (1.62%) / of 4,362.2 um2 (1.64%)
     - 0.19% / 0.17%

The partition's utilization at the floorplan is 0.519, and 0.523 with the
spares counted, against the budget of 0.53 (``make check-utilization``,
which refuses a spares DEF of 162 um2).

What the spares changed
-----------------------

Three things in the flow had to change before the spares' layouts closed.

- The first top with spares put the spare flops on the registers' tree. Spread
  over the south margin and the channels, they deepened it, and the mean
  latency of the top's registers rose from 451.3 to 508.0 ps at the clock
  tree stage. With r30's trunk the delay run could not come down far
  enough (458.7 ps for a target of 433 ps). The spare flops now hang on a
  clock tap of their own behind the delay run, and the registers meet their
  target (432.4 ps). On the release layouts the spares arrive 38.4 ps
  (1.1 GHz) and 23.6 ps (1.2 GHz) after the mean of the other registers, on
  the flow's extraction.
- A top chain then ended on a spare flop 400 um from its ``scan_out`` pin,
  and the 1.2 GHz top's flow read -17.3 ps on that path against the port's
  450 ps budget in ``func`` (-7.5 ps on chain 33's end). The top's own core
  chains now end in a scan flop beside their pins, as the partitions' chains
  did already.
- A top chain that started on a spare flop made it a port register of
  ``scan_in``, and at 1.2 GHz sign-off's clocks check read its arrival
  66 ps from the mean (spare_037 heading chain 34, 41.65 ps allowed). No
  chain starts on a spare now.

The partition needed no change. Its spare flops are sinks of its own tree
like every other flop, and its sign-off runs passed with the spares in at
once (``--record``, both grades). The top's 1.1 GHz spine had grown by a site
when the partition's new view changed the top's synthesis, so both grades
now take the released spine of 38.448 um, and both dies and all pins stay as
in release 1.2.

Sign-off's equivalence, structure, gate-level bench and scan checks needed no
entry for the spares. The scan insertion entry of each configuration names
them with its reason.
