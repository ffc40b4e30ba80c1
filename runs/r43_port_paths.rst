r43 Port paths by design
========================

Up to release 1.5 the result registers stood wherever global placement left
them, up to 73.7 um from their pins on the 1.1 GHz top, and a small change of
placement moved ``res_data[23]`` on the 1.2 GHz top by about 46 ps (r33). In
release 1.6 each port group of the top is held by what the floorplan and the
flow place there. The layouts are release 1.6's final ones (r47).

Result and AHB registers
------------------------

Right after global placement, and before the scan chains are stitched by
place and the next stage's repair buffers their inputs, each register that
drives a result port is put with its inverter and port buffer a few rows
above its pin (``result_register_rows``, 8 rows). A first build that moved
them at detailed placement instead left long scan hops and data nets over the
slew limit (3 to 5 pins at SS on the wide tops, r42), since the chains had
been stitched and the inputs buffered from the old places.

``make check-port-registers`` traces every result and AHB port through the
final netlist to its first registers and measures each one's distance to its
pin in the final DEF. The bounds are derived in the specification (Port
registers): 100 um for the result groups and 700 um for the AHB groups, whose
budgets leave wire for more than any distance on the die.

.. code-block:: text

   toa_combiner       result outputs: 49 registers, largest 4.498 um (res_data[28]); result ready 16.100 um
                      AHB inputs: 1487 registers, 94.518 um; AHB outputs: 770 registers, 224.482 um (fabric reset synchronizer)
   toa_combiner_1200  result outputs 4.370 um (res_data[22]); result ready 17.180 um
                      AHB inputs 90.090 um; AHB outputs 294.736 um (fabric reset synchronizer)
   toa_combiner_tall  result outputs 3.202 um (res_data[45]); result ready 17.516 um
                      AHB inputs 136.774 um; AHB outputs 148.084 um (fabric reset synchronizer)
   port_registers: PASS 4 of 4 groups passed (each top)

Release 1.3's 1.1 GHz top had 72.5, 8.2, 88.0 and 253.9 um in the same
groups. The check's case target passes a small top with its registers near
their pins and refuses one register moved 348.1 um away, a write port that
reaches no register and a netlist line it cannot read.

Estimator inputs
----------------

Each estimator port keeps its buffer at the south edge, and the buffers
between it and the partition pin stand in the row channel that the pin faces
(1,343 cells moved there on the 1.1 GHz top); on the derivative each bus to a
far row also takes a repeater in each channel it crosses. On the first 1.1 GHz
layout of this release these were the binding paths: ``cir0_valid`` into
``u_chain_0`` kept +19.6 ps at SS, against +63.7 ps on release 1.3's layout.
Its data reached the partition pin 13 ps earlier than there, but the
partition's setup time at ``cir_valid`` had grown from 123.0 to 178.5 ps,
because the corrected partition flow no longer read that input pessimistic
and stopped repairing it once it met its 460 ps budget; the margin that
release 1.3 kept there was the old flow's pessimism. On the derivative's far
rows the same left +2.3 ps (r44). With the 1.1 GHz partition's estimator
inputs at 560 ps the estimator group keeps +95.8 ps on the 1.1 GHz top and
+58.3 ps on the derivative (below).

Scan inputs into the partitions
-------------------------------

The top's hold stage, and again its ECO stage, puts delay cells
(``BUFx2_ASAP7_75t_R``, one a round, on the input's own net) ahead of any
partition scan input whose hold slack is under ``scan_input_hold_margin``
(15 ps at the flow's fast corner), and on no other input. The 1.1 GHz
partition pads its own scan inputs (its minimum input delay is 0 ps); the
1.2 GHz partition counts on 60 ps of the top's wire. On every top of this
release each scan input already had the margin, so no cell was put in:

.. code-block:: text

   toa_combiner       hold: 0 delay cells on partition scan inputs, worst hold 24.5 ps   eco: 38.1 ps
   toa_combiner_1200  hold: 0 delay cells on partition scan inputs, worst hold 31.5 ps   eco: 33.9 ps
   toa_combiner_tall  hold: 0 delay cells on partition scan inputs, worst hold 90.4 ps   eco: 55.9 ps

To see the step work, it was run alone on a copy of the 1.2 GHz top's hold
database with a margin of 40 ps: it put 12 delay cells on the inputs short of
that and left the worst at 41.9 ps. No latch is used.

Port groups
-----------

Worst setup at SS and hold at FF of each group in ``func``
(``make top-port-groups``), in ps. These are the flow's timer on sign-off's
extraction of the layout, with the partition's views from sign-off's
extraction. For output ports the flow's timer reads some 20 to 55 ps below
sign-off (its reference arrival, r42); sign-off's own worst ``output_setup``
at SS is +102.5 ps (1.1 GHz, ``res_data[22]``), +103.6 ps (1.2 GHz,
``res_data[10]``) and +99.9 ps (derivative, ``cir7_ready``). At 1.2 GHz
``res_ready`` into ``res_valid``'s register is the top's worst path at
sign-off (+14.1 ps), with the register 17.2 um from the pin.

.. code-block:: text

   group                    1.1 GHz SS / FF      1.2 GHz SS / FF      derivative SS / FF
   estimator inputs          +95.8 / +35.6        +42.5 / +33.3        +58.3 / +51.4
   estimator ready          +118.3 / +97.7        +81.0 / +86.0        +45.3 / +94.2
   result outputs            +81.8 / +43.8        +84.7 / +50.6       +191.6 / +37.0
   result ready             +139.7 / +37.6        +14.1 / +45.9        +99.4 / +55.5
   AHB inputs               +565.9 / +19.5       +566.5 / +19.8       +639.0 / +18.8
   AHB outputs              +230.2 / +78.2       +255.9 / +79.9       +351.9 / +80.5
   scan inputs               +93.1 / +33.7        +78.9 / +31.0        +79.8 / +10.3
   partition scan inputs     +93.1 / +33.7        +78.9 / +31.0        +79.8 / +53.5
   scan outputs             +263.2 / +44.7       +136.7 / +60.9       +189.7 / +52.3

In ``shift`` every group keeps the same hold figures (the same paths) and at
least 3.2 ns of setup.
