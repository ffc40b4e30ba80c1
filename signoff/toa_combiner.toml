include = ["signoff/toa_combiner.limits.toml", "signoff/toa_combiner.bumps.toml"]
design = "designs/toa_combiner.json"
name = "toa_combiner"
patience = 3

[files]
synth = "build/toa_combiner/synth/toa_combiner.v"
def = "build/toa_combiner/final.def"
gds = "build/toa_combiner/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/toa_combiner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_combiner_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "toa_chain"
lef = "build/toa_chain/toa_chain.lef"
gds = "build/toa_chain/final.gds"
lib = { slow = "build/toa_chain/toa_chain_slow.lib", typical = "build/toa_chain/toa_chain_typical.lib", fast = "build/toa_chain/toa_chain_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement"
