# Chain partition of the 1.2 GHz speed grade: the same RTL, bench and function as
# toa_chain, placed eight times under toa_combiner_1200.
# Port budgets of the partition follow from the top's and are not fixed here.
kind = "block"
kit = "asap7"
cells = 50000                    # ceiling: twice the planned 25,000 cells

[limits]
ir_drop_pct = 0.8                # share of the 3% static drop per rail; the top takes 2.2%

[routing]
top_layer = "M6"                 # partitions are routed on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.5 }   # SRAM power assumed for the drop analysis

# Core clock: 1.2 GHz in functional mode, 100 MHz in scan shift.
# Setup uncertainty is 3% of the period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The grade keeps the outline of the 1.1 GHz partition, so that the top's
# floorplan and channels stay as they are.
[[goal]]
figure = "die_area_um2"
max = 11250
