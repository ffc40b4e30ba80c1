include = ["signoff/toa_combiner.limits.toml", "signoff/toa_combiner.bumps.toml"]
# Revision 1's function. Its RTL, model and bench are the patched copies that make eco-sources writes.
design = "designs/toa_combiner_eco1.json"
name = "toa_combiner"
patience = 3

[files]
synth = "build/$layout/synth/toa_combiner.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[vars]
layout = "toa_combiner"                # -D layout=FOLDER and -D partition=FOLDER time other builds at this grade
partition = "toa_chain"
power_corner = "SS"

# POWER
# Power and drop at the targets' corner (SS, 0.63 V, 100 C). -D power_corner=TT gives the typical figures.
# The bump sources of [power] come from the included bump list.
[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/toa_combiner_func.sdc"]
vars = { grade = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/toa_combiner_shift.sdc"]
vars = { grade = "1100" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "toa_chain"
lef = "build/$partition/toa_chain.lef"
gds = "build/$partition/final.gds"
# Views for both modes: test_mode selects the functional or the shift arcs.
lib = { slow = "build/$partition/views/toa_chain_slow_modes.lib", typical = "build/$partition/views/toa_chain_typical_modes.lib", fast = "build/$partition/views/toa_chain_fast_modes.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement, and each partition chain ends in a top scan flop beside its scan_out pin; the spare cells (spare_*), placed by the flow after the floorplan, add flops on the chains with D tied low and gates with tied inputs and open outputs, which no output reads in functional mode"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
to = ["u_core_reset_sync.first_stage", "u_fabric_reset_sync.first_stage"]
reason = "each reset pin enters its own domain through a two-flop synchronizer, and the kept test-mode select masks the pin with test_mode low"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request", "u_snapshot_fabric.acknowledge"]
reason = "four-phase snapshot request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.committed_scale", "u_register_file.committed_offset", "u_register_file.committed_coefficient"]
to = ["u_snapshot.shadow_scale", "u_snapshot.shadow_offset", "u_snapshot.shadow_coefficient"]
reason = "the committed set is held from acknowledge to the end of the request, and the shadows load on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.request_sequence"]
to = ["u_register_file.commit_sequence"]
reason = "the request's number is loaded as the request rises and held until the next request rises, through a core reset too, whose minimum of 24 core cycles outlasts the fabric's sampling of the withdrawn request; the status copy loads on the synchronized request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 16, and bits not listed in the register map read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, and no writable field is wider than 16 bits"
