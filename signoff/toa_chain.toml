include = "signoff/toa_chain.limits.toml"
design = "designs/toa_chain.json"
name = "toa_chain"

[files]
synth = "build/$layout/synth/toa_chain.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[vars]
layout = "toa_chain"                   # -D layout=FOLDER times another build of the partition at this grade
power_corner = "SS"

# POWER
# Power and drop at the targets' corner (SS, 0.63 V, 100 C). -D power_corner=TT gives the typical figures.
[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/toa_chain.sdc"]
vars = { grade = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/toa_chain.sdc"]
vars = { grade = "1100" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Port budgets of the partition, from the top's floorplan. The impulse-response
# pins see the top's 360 ps budget plus up to 100 ps of M7 wiring from the south
# edge to the row channel, and its inputs 200 ps at this grade for the tall
# derivative's far rows. Every other pin meets a top register at the spine,
# whose clock-to-output and wiring take up to 250 ps.
[[timing.port]]
name = ["cir*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.46]

# The scan outputs run up to about 420 um to the top's west edge, whose own budget is 450 ps.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the spare cells (spare_*), placed by the flow after the floorplan, add flops on the chains with D tied low and gates with tied inputs and open outputs, which no output reads in functional mode"
