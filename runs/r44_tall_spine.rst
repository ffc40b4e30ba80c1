r44 Tall derivative: the spine once more
========================================

Release 1.5 closed the derivative at a 48 um spine (r38, r39). Its 44 um
trial had routed and met timing, but the ECO stage then left 23 pins over the
slew limit near the spine's middle after repair had chased paths that the
flow read up to 120 ps pessimistic, since its stage scripts read the
constraints before the wires. With the flow timing on its own wires (r42) the
derivative was built again at 44 um and, since that closed, at 40 um. Both
builds ran ``make top TOP_LEVEL=toa_combiner_tall`` at eight threads with
only ``spine_min_width`` changed, the 40 um one in a folder of its own.

.. list-table:: Spine trials of release 1.6
   :header-rows: 1

   * - Spine
     - Die
     - Outcome
   * - 44 um (44.010 um as rounded)
     - 261.306 x 443.34 um, 115,847 um2
     - Global route without overflow, detailed routing without violation,
       no pin over the slew limit after the ECO stage's repair rounds. The
       layout of this release
   * - 40 um (40.014 um)
     - 257.310 x 443.34 um, 114,076 um2
     - Global route with 2 gcell edges of overflow, 1 after repair. Detailed
       routing left 15,347 violations after its iterations, and the route
       stage stopped

Spines between 40 and 44 um were not tried. None of the widths that routed
in r38 or here meets the area goal of 110,000 um2 or the width bound of
250 um, so both stay in ``signoff/pending`` with the 44 um figures: 5.3% over
the goal and 11.3 um over the bound.

Congestion
----------

``make top-congestion-map`` draws the router's own global route, demand over
capacity for each gcell, horizontal layers on the left and vertical ones on
the right (blue at 0 through green and yellow to red at capacity, magenta
over it; the bar at the right edge runs to 125%). The 40 um route, from its
hold database routed again with both corners loaded, as its route stage did:

.. image:: toa_combiner_tall_40um_congestion.png

Outside the partitions 7.7% of the gcells use 90% or more of their vertical
tracks at 40 um, against 3.1% at 44 um. The hot band runs up the spine's east
edge beside rows 1 and 2 (x 145.9 to 150.5 um, y 155 to 210 um) at 96 to 98%
(M3 859 of 880 tracks, M5 651 of 664, M7 499 of 504 at the worst gcell), and
the router put its tightest area at (147.1, 175.6) um, 142% of what detailed
routing can fill, with 5.1% of the die over 100%. The two overflowing edges
lie on ``u_chain_1``'s edge facing the spine, on M6. At 44 um the worst
vertical gcells are at 92 to 93%, beside row 1 and along the spine's east
edge, with no overflow. The horizontal layers stay under 89% in both, worst
where the spine opens into the channel between rows 0 and 1.

Closure at 44 um
----------------

The first 44 um build of this release met timing in the flow (+11.7 ps at SS)
but sign-off's timing gave the far rows' estimator inputs only +2.3 ps
(``cir5_valid`` into ``u_chain_5``), and the build one site wider missed them
by 12.4 ps (r45). The partition's setup time at ``cir_valid`` had grown by
some 55 ps, since its corrected flow stopped repairing that input once it met
its 460 ps budget, which assumed the wide top's 100 ps of wire from the south
edge; a far row of the derivative takes some 160 ps over 339 um. At 1.1 GHz
the partition's impulse-response inputs now get 560 ps (commit d083334), and
its repair took the path from ``cir_valid`` to ``u_ingest.cir_ready`` about
100 ps faster, with +65.2 ps left against the new budget. The partition's own
final setup went from +34.8 to +30.9 ps. The derivative built on it gives, in
the flow:

.. code-block:: text

   die 261.306 x 443.340 um, partition 107.568 x 104.220 um, spine 44.010 um, own cell area 3022.2 um2
   eco: after repair, 0 pins over their slew limit
   final: slow setup 42.1 ps, TNS 0.0 ps, hold 37.1 ps
   final: fast setup 253.1 ps, TNS 0.0 ps, hold 10.2 ps

Its sign-off run with ``--record`` (r47, working build) gave SIGNOFF OPEN on
the area goal alone, with 28 checks passed: setup +48.4 ps at SS, now on
``u_detector.power_after[6]`` into ``u_fit``, and hold +10.3 ps at FF on
``scan_in[32]`` into a top scan flop. The estimator inputs keep +58.3 ps at SS
(the flow's timer on sign-off's extraction, r43), against +2.3 ps before the
budget change. Every project check passed but the outline's width, and the
build one site wider passed sign-off's timing group at +31.9 ps (r45).
