source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# WIRES
# The tree as built, on a trial global route as the clock tree stage's last repair saw it.
global_route -allow_congestion
time_on_wires global $func_sdc

# REPORTS
source flow/toa_combiner/boundary.tcl
report_stream_paths cts
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {
  puts [format "cts: %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_worst_slack -max -digits 1
