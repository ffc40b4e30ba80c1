r48 Release 1.7: the release ERROR, the request's number, the SRAM's checks
=============================================================================

Release 1.7 repairs two faults of the RTL and one of the constraints, and
lays out every level again: both grades' partitions and tops and the tall
derivative.

Repairs
-------

The release ERROR. The AHB slave stepped from an ERROR's first cycle to its
second at every edge. On a bus where another slave holds the data phase, the
bus's ``ahb_hready`` stays high through a fabric reset, and a transfer
sampled at Q + 3, in the release ERROR's first cycle, took the fixed second
cycle as its data phase: a one-cycle ERROR for a read or a write (not
performed), and an ERROR for IDLE and BUSY in place of the zero-wait OKAY.
The first cycle now steps to the second only while ``ahb_hready`` is low; a
high ``ahb_hready`` is another slave's, and the edge samples an address phase
as any other (``rtl/toa_ahb_slave.sv``).

The request's number. ``STATUS.COMMIT_SEQ`` loaded the sequencer's
``next_sequence``, which a core reset clears at the edge at which the
snapshot drops its request, while the fabric can still sample the
synchronized request. The snapshot now holds the request's number in a
register of its own (``u_snapshot.request_sequence``, no reset), loaded as
the request rises and held until the next request rises. The tops' sign-off
configurations name it as the crossing's source, with the reason that the
minimum core reset of 24 core cycles outlasts the fabric's sampling window.

The SRAM's checks. The constraints derated the macro's arc delays alone
(``-cell_delay``); its setup and hold checks now take 1.10 at both sides
(``-cell_check``), in the partition's constraints and, for flat timing, the
top's. A small timing run of one register into a macro confirmed the
direction: the hold requirement went from 50 to 55 ps and the setup
requirement likewise. On the release 1.7 partitions, timed on each one's
finish database and the flow's extraction with its constraints, then with the
macro's check derate set back to 1.0 (a probe run, its script not
committed), the check derate moves the worst path into a macro by 5.0 ps at SS setup and at FF hold, which
keeps +227.4 / +35.4 ps (1.1 GHz) and +215.7 / +27.5 ps (1.2 GHz); neither
partition's worst path ends at a macro, so their worst slacks do not move.

Tests
-----

Revision 1's model follows both RTL repairs, and its bench has a shared bus
(a default slave answers every data phase that the block was not selected
for) and two new steps: in ``fabric_resets``, a read of ``CONFIG``, a write
of ``SCALE``, an IDLE and a BUSY sampled at Q + 3 with the bus held ready
through a fabric reset; in ``core_resets``, a core reset 0 to 5 edges after
the edge that takes beat 0 of measurement 1, 2 or 3 with a commit pending,
each followed by a read of ``STATUS``.

.. code-block:: text

   revision 1's bench on the RTL before the repairs (simulator, --timescale 1ns/1fs)
     fabric_resets seed 4: BENCH FAIL, 10 mismatches (the cap): every shared-bus check
       ("a read of CONFIG ... gives 00000000, error 1", "IDLE ... gets hresp 1 hreadyout 1") and
       the model comparisons of ahb_hresp and ahb_hrdata
     core_resets seed 4 and seed 3: BENCH FAIL, "reset 0 edges after beat 0 of measurement 1:
       STATUS reads 00000000, 00010000 before", likewise after 1 and 2 edges
   revision 1's bench on the repaired RTL
     fabric_resets seed 4, core_resets seed 4: BENCH PASS
   signoff run signoff/toa_combiner.toml --only lock,design,bench,coverage,mutants
     bench 16 of 16, lines 100% (528 of 528), branches 99.1% (231 of 233),
     mutants 28 of 30 and 19 of 20 (one proved equivalent): the survivors are
     release 1.3's 7, 29 and 97; SIGNOFF PARTIAL as for any --only run
   make eco-cross-runs
     cross-runs: PASS revision1-on-base, 12 of 12 runs fail where expected
     cross-runs: PASS locked-on-revision1, 12 of 12 runs fail where expected

The cross-runs judge takes the shared-bus read of ``CONFIG`` among revision
1's checks on the base RTL, whose ``CONFIG`` has no ``REVISION``; the first
run had failed on it alone. The mutant draw put no mutant on the new lines.

Layouts
-------

Every layout was built again from the checkout at eight threads. The
partitions, the 1.2 GHz top and the derivative came out of the flow at the
first build. The 1.1 GHz top did not, at the density of 0.60 that release
1.6 had set for it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - Result
   * - Density 0.60, ECO slew margin 5% (release 1.6's settings)
     - Route closed; the ECO's repair (41 slew pins within the margin, 57 hold buffers) left 25 gcell edges one track over in the spine at x 222 to 238 um, y 31 to 52 um, and the stage stopped
   * - The same with that overflow let through to the detailed router
     - Not converging: 196 violations after 16 minutes of the ECO's route; stopped
   * - Slew repair with the margin at the route stage, on global routes
     - 126 buffers; the route stopped with 1,273 violations at x 220 to 240 um, y 40 to 60 um (the router: "the count falls too slowly")
   * - Density 0.55
     - Route closed; the ECO's reroutes detoured to four times their length (250 um between cells 35 to 60 um apart), 22 to 29 pins up to 580 ps of slew after its repair, with or without the margin, and its slew rounds stopped with over 1,000 violations
   * - Density 0.50, no ECO slew margin, ECO hold repair of the ends under the margin alone
     - Route closed; the ECO changed 50 cells and ended with 0 pins over the slew limit; flow setup +81.1 ps at SS, hold +11.8 ps at FF (func) and +8.2 ps (shift)

The cause is the spine's south half, where the staging, committed and shadow
copies of the calibration lie. The hold stage's congestion map
(``make top-congestion-map TOP_CONGESTION_STAGE=hold``) put its vertical
layers at 91% in hot spots at x 228 to 255 um, y 50 to 59 um (M3 929 of
1,016 tracks, M5 689 of 760, M7 523 of 568), 1,519 nets crossed the spine at
y = 50 um (1,341 on the 1.2 GHz top), and at 0.60 its 10 x 20 um bins held
55 to 61% of cell area while the spine's north 40 um held 1 to 13%. At 0.50,
about the spine's mean fill, the logic spreads over the whole spine.

On the 1.2 GHz top, sign-off's SS extraction reads each of the 41 pins whose
flow slew exceeds 200 ps 3 to 8% lower than the flow's extraction (median
6%), so no top's ECO keeps a slew margin.

Sign-off
--------

Every run below was made in the working build at eight threads, one
top-level sign-off at a time, on the layouts whose MD5 the last column gives.

.. code-block:: text

   make GRADE=1200 signoff SIGNOFF_ARGS=--record                 sources of aaeba41
     SIGNOFF PASS toa_chain_1200: 28 passed                       a61e5e18 (final.def)
     SIGNOFF PASS toa_combiner_1200: 29 passed                    d7103d62
     make checks: every check passed
   signoff run signoff/toa_chain_1200.toml --release
     SIGNOFF PASS toa_chain_1200: 29 passed (record compared equal)
   signoff run signoff/toa_combiner_1200.toml --release
     SIGNOFF PASS toa_combiner_1200: 30 passed (record compared equal)
   signoff run signoff/toa_chain.toml --record
     SIGNOFF PASS toa_chain: 28 passed                            a51996ef
   views, drop report, signoff run signoff/toa_combiner_tall.toml --record, checks
     SIGNOFF OPEN toa_combiner_tall: 28 passed; open: goals       982c54f3
     every project check passed but check-outline (width, listed)
   views, drop report, signoff run signoff/toa_combiner.toml --record     c8076ac
     SIGNOFF PASS toa_combiner: 29 passed                         ceb95819
     make checks: every check passed but check-scan-shift-top, which stopped
       chain 13 at a pair of CKINVDCx20 inverters; with the check following
       them (5d2cd49) it traced and shifted all 36 chains
   signoff run signoff/toa_chain.toml --release
     SIGNOFF PASS toa_chain: 29 passed (record compared equal)
   signoff run signoff/toa_combiner.toml --release
     SIGNOFF PASS toa_combiner: 30 passed (record compared equal)
   signoff run signoff/toa_combiner_tall.toml --release
     fail die_area_um2: 1.1585e+05 (at most 1.1e+05)
     SIGNOFF FAIL toa_combiner_tall (not signed off): 29 passed; failed: goals

``signoff lock`` gave LOCK PASS. Sign-off's default DRC draw passed on every
level: 36 of 121 windows of each partition, 226 of 1,127 of each wide top and
243 of 1,215 of the derivative. The DRC stand-in was not run.

Figures against release 1.6 (r47), sign-off at SS for setup and FF for hold,
in ps; the flat figures are the project's flat timing check over every
corner and mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 1.6 / 1.7
     - Hold, 1.6 / 1.7
     - Where the 1.7 hold is
   * - ``toa_chain``
     - +39.0 / +30.8
     - +16.0 / +17.1
     - a scan hop in an interpolator window
   * - ``toa_chain_1200``
     - +8.7 / +20.4
     - +14.1 / +14.5
     - a scan hop between calibration registers
   * - ``toa_combiner``
     - +53.6 / +85.8
     - +14.2 / +4.7
     - ``rst_core_n`` into the core reset synchronizer, shift, FF
   * - ``toa_combiner_1200``
     - +14.1 / +60.0
     - +14.5 / +5.6
     - ``rst_fabric_n`` into the fabric reset synchronizer, shift, FF
   * - ``toa_combiner_tall``
     - +48.4 / +33.6
     - +10.3 / +15.1
     - a scan hop from ``res_data[0]``'s register
   * - flat, 1.1 GHz
     - +38.5 / +30.8
     - +14.2 / +4.7
     -
   * - flat, 1.2 GHz
     - +14.1 / +32.4
     - +14.1 / +5.5
     -
   * - flat, derivative
     - +38.3 / +30.8
     - +10.3 / +15.1
     -

Clock insertion at the top's registers (sign-off's clocks check, mean
arrival, func): ``clk_core`` 405.7 / 308.8 / 253.7 ps at SS / TT / FF and
``clk_fabric`` 306.3 / 236.3 / 196.8 ps on the 1.1 GHz top; 468.7 / 353.2 /
287.6 ps and 304.5 / 235.0 / 194.2 ps on the 1.2 GHz top; 402.3 / 299.4 /
241.6 ps and 290.1 / 218.7 / 178.2 ps on the derivative.

Other figures (sign-off and the project's checks): SLVT 9.70% of 198,755
cells (1.1 GHz), 17.67% of 198,766 (1.2 GHz), 9.81% of 202,055 (derivative);
static drop on VSS over both levels at SS 1.811%, 1.937% and 1.778% of
0.63 V; power of the top at SS 349.69, 374.65 and 351.01 mW; result registers
at most 4.3, 4.3 and 3.5 um from their pins; 36 top scan chains of 26,307,
26,307 and 26,313 flops.

Not run on release 1.7
----------------------

The hand-off packages, the perturbed builds (r45), the flow-against-sign-off
table (r42), the port group table (r43), the spare flops' arrivals, the DRC
stand-in and a clean clone's builds and release runs were not made for
release 1.7. The documents that give those figures give release 1.6's.

CI (``.ci/run`` on a clean clone of 5d2cd49 with an empty home folder) passed
in 1,002 s: the function of both levels with revision 1's bench, the
cross-runs, the partition's flow to placement, its equivalence, the proofs'
and route gates' cases and the early sign-off.
