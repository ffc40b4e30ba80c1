# Top level of the tall derivative: the same eight toa_chain partitions and shared logic
# as toa_combiner, in two columns of four partitions with the spine between the columns.
kind = "block"
kit = "asap7"
cells = 34000                    # ceiling: twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.2                # share of the 3% static drop per rail; each partition takes 0.8%

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

# Clocks. Core 1.1 GHz, fabric 400 MHz, both 100 MHz in scan shift.
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["cir*"]
modes = ["func"]
input_ns = [0.0, 0.36]           # impulse-response interface, valid and data
output_ns = [0.0, 0.36]          # impulse-response interface, ready

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]           # result port, ready
output_ns = [0.0, 0.45]          # result port, valid and data

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

# Clock sources are driven harder than data inputs
[[timing.port]]
name = ["clk_core", "clk_fabric"]
driver = "BUFx4_ASAP7_75t_R"

# Remaining ports in functional mode (scan and test pins)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift: tester budgets of 30% of the 10 ns shift period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: one measurement per 2,400 core cycles.
# The workload run prints 'FIGURE measurement_cycles N', N being the core cycles
# between consecutive result records with every input stream at full rate.
[[goal]]
figure = "bench_measurement_cycles"
max = 2400

# Outline of the derivative: two columns of four partitions at the released partition's
# size, the spine between the columns and a row channel between each facing pair of rows.
# The released partition, two row channels, the south margin and a spine of about 20 um
# give about 237 x 445 um, 105,600 um2. The derivative may cost at most 1.5% more area
# than the released outline's goal.
[[goal]]
figure = "die_area_um2"
max = 110000
