r28 Power and drop of both grades at SS
=======================================

Both grades were measured by sign-off's power and drop checks at SS (0.63 V,
100 C) on the design bench's workload. The workload runs the core clock at
each grade's period: the 1.1 GHz grade at the bench's own 0.909 ns, and the
1.2 GHz grade with ``+period_ns=0.833`` given first in ``power.workload``,
since sign-off times the workload at the SDC's period. The 1.1 GHz figures
come from the clean-clone build of commit b428560 (``make signoff``), whose
layouts are those of release 1.1. The 1.2 GHz figures come from the whole
runs with ``--record`` on commit b428560's layouts (run r27).

.. list-table:: Power at SS on the workload, in mW
   :header-rows: 1

   * - Part
     - 1.1 GHz
     - 1.2 GHz
     - Change
   * - partition, total
     - 42.43
     - 45.45
     - +7.1%
   * - partition, its eight SRAMs
     - 36.74
     - 38.91
     - +5.9%
   * - partition, clock network
     - 0.85
     - 0.94
     - +10.8%
   * - partition, registers
     - 2.40
     - 2.58
     - +7.3%
   * - partition, logic
     - 2.44
     - 3.03
     - +24.1%
   * - partition, leakage (in the above)
     - 1.23
     - 1.36
     - +10.6%
   * - top, total
     - 347.82
     - 373.09
     - +7.3%
   * - top, its eight partitions
     - 339.44
     - 363.61
     - +7.1%
   * - top's own clock network
     - 2.07
     - 2.09
     - +0.9%
   * - all SRAMs (64)
     - 293.96
     - 311.28
     - +5.9%
   * - all clock networks
     - 8.84
     - 9.59
     - +8.5%

Each SRAM counts the power of its typical view on the workload plus the
1.5 mW that the limits add for the drop analysis: 3.09 mW and 3.36 mW from
the view, 4.59 mW and 4.86 mW in all. The energy of one workload barely
changes (partition 550 nJ and 540 nJ), so power follows the clock, 9.1%
faster, less the logic that the grade made faster. The logic's share grew
most, from the LVT and SLVT cells that closed the grade, and leakage rose by
a tenth. The clock-network figures are sign-off's ``clock_power_mw``, the
tree's buffers and gates; the registers' clock pins are in the register
figure.

.. list-table:: Static drop at SS, of 0.63 V (``make check-drop-sum``)
   :header-rows: 1

   * - Rail
     - 1.1 GHz
     - 1.2 GHz
   * - ``VDD``, partition + top
     - 0.247% + 1.512% = 1.758%
     - 0.261% + 1.620% = 1.881%
   * - ``VSS``, partition + top
     - 0.246% + 1.558% = 1.804%
     - 0.261% + 1.669% = 1.930%

Both grades stay within the 3% a rail, and each level within its share
(0.8% and 2.2%).

.. code-block:: text

   drop_sum: VDD partition 0.261% + top 1.620% = 1.881% (11.85 mV at SS, of 0.63 V)
   drop_sum: VSS partition 0.261% + top 1.669% = 1.930% (12.16 mV at SS, of 0.63 V)
   drop_sum: PASS 1.930% on VSS over both levels at SS, of 0.63 V (at most 3%)

The SRAM figures rest on the kit's typical view, which has no SS power, so
the SRAMs' part is an estimate at both grades, as sign-off notes.
