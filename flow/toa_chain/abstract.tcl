source flow/common/stage.tcl
open_stage $::env(ABSTRACT_STAGE)

# ABSTRACT
# The partition enters the top as one cell: its outline, pins, supply straps and blocked layers, and a
# slow-corner timing view of its ports.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/toa_chain.lef
write_timing_model -library_name toa_chain_slow -cell_name toa_chain $build/toa_chain_slow.lib
