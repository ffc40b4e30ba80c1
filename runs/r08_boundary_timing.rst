r08 Boundary timing of the partitions
======================================

On the r06 layouts the top's own run, which times each partition by its
Liberty view, read the top's setup at +52.5 ps, while flat timing across the
hierarchy read +2.2 ps on ``u_chain_3`` scan chain 0 to ``scan_out[12]``:

.. code-block:: text

   flat_timing: func setup slow 2.2 ps, across 2.2 ps (u_chain_3/u_segment0_interpolator.gen_part[0].high_high[2][6]$_DFF_P_/QN to scan_out[12])
   output_setup/func/SS  0.065906 ns (at least 0), u_chain_3/scan_out[0] to scan_out[12]

Cause
-----

We timed the same path both ways in one session each, with the flow's own
extraction. The data arrived at ``scan_out[12]`` at 798.2 ps by the view and
797.1 ps flat, so the view's arc and the boundary load were right. The gap
was in the required time. Port budgets count from the mean clock arrival at
the registers, and the partitions hold 20,688 of the 24,538 core registers.
Timed by the views, the top sees only its own 3,850. These sat 35 ps later
than the partitions' registers (429.1 ps against 393.6 ps at SS), so the two
readings took their budgets from arrivals 29 ps apart (400.0 ps by the views,
370.8 ps flat). The tree builder balanced the top's registers against the
latest register in the partition's view, not against the mean.

Flat timing was also tight on its own account. The partitions' scan outputs
run up to about 430 um along the row channel to the west pins, about 240 ps of
repeated wire, inside the 450 ps that the top's output budget leaves.

Fix
---

* Each partition view now writes the mean clock latency of its registers
  beside it (166.4 ps at SS). After the tree is built, each partition's clock
  pin gets the buffer that brings that mean closest to the mean of the top's
  registers, chosen from six sizes by the timer (41 to 45 ps were wanted).
* Each partition chain now ends in a top scan flop in the row channel near the
  west pins. The wire from an east partition then has a whole cycle, and the
  flop's way to the pin is short. Each chain is one flop longer at the top.
* Placed at the die's edge, west of the clock's root, those 32 flops made the
  whole tree 70 to 90 ps longer. A second look showed that the tree builder
  had put ``BUFx4`` on the trunk's long wires at up to 70 ps a stage. The flops
  now stand beside the westmost partition clock pin, and the tree is built
  without ``BUFx4``, which brought the top's registers from 537 ps back to
  452 ps at the tree stage.

Results
-------

``make boundary-report`` times the worst path through each of the 1,136
partition pins with the views and flat, for setup and hold. The figures are
the views' slack minus the flat slack.

.. list-table::
   :header-rows: 1

   * - Reading
     - r06 layouts (8fa3fd8)
     - this run
   * - Mean latency of the top's and the partitions' registers, SS, flat
     - 429.1 and 393.6 ps
     - 424.5 and 428.3 ps
   * - Budget reference, views and flat, SS
     - 400.0 and 370.8 ps
     - 395.7 and 397.3 ps
   * - Setup at SS, mean and range over the pins
     - -14.1 ps, -32.9 to +149.1
     - +1.0 ps, -22.5 to +3.6
   * - Setup at SS, the 20 least flat slacks
     - within 27.2 ps
     - within 13.1 ps
   * - Hold at SS, mean and range
     - +12.0 ps, -53.9 to +27.6
     - -1.1 ps, -17.6 to +8.7
   * - Setup at FF, mean and range
     - -6.0 ps, -14.4 to +84.9
     - -1.7 ps, -5.7 to +3.0
   * - Hold at FF, mean and range; the 20 least
     - +6.8 ps, -26.8 to +15.4; within 15.3 ps
     - +1.4 ps, -11.5 to +3.3; within 3.3 ps
   * - Flat ``func`` setup at SS, worst and across the pins
     - +2.2 and +2.2 ps
     - +24.8 and +90.2 ps
   * - Flat ``func`` hold at FF, worst and across the pins
     - +14.4 and +31.4 ps
     - +14.9 and +19.6 ps
   * - Top's own sign-off, setup at SS and worst output
     - +52.5 and +65.9 ps (``scan_out[12]``)
     - +70.3 and +130.5 ps (``cir2_ready``)

The paths that bound the boundary now agree within 3.5 ps, except some
``cir*_ready`` outputs, which read up to 22.5 ps lower by the views. The
arrival and the reference register's latency agree there too; the gap is
clock reconvergence pessimism. Flat timing takes a partition register as the
budget reference, and paths that leave that same partition share its clock
tree with the reference, so flat timing removes more pessimism from them. The
views' reading is the safer of the two on those pins.

Flat ``func`` setup at SS is now set inside the partition (+24.8 ps in the
flow's extraction, +32.5 ps in sign-off's), and the worst path through a
partition pin has +90.2 ps. The flat figures come from ``make
check-flat-timing``. The partition was not changed. Both levels gave SIGNOFF
PASS in whole runs with ``--record`` on these layouts (partition 28 checks,
top 29 with ``levels``), and every project check passed.

The boundary report uses the flow's extraction. Sign-off's own extraction,
compared pin by pin in the hand-off record (r12), gives the same picture with
larger gaps between registers at SS (-10.6 to +9.0 ps, on the partitions'
``buf_start`` outputs), and the hand-off check that holds every pin to 5 ps
fails there.

Not done: the partitions' own ``scan_out`` budget stays at 650 ps, which the
chain-end flops no longer need. Hold at FF through a partition pin still reads
up to 3.3 ps better by the views than flat (15.3 ps before), well inside the
partitions' own hold margin of 14 ps.
