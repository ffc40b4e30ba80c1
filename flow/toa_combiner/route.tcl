source flow/toa_combiner/settings.tcl
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_db $out_dir/hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
source $::env(ROUTE_SETTINGS)

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
# The stage stops before detailed routing if the global route leaves more than a few gcell edges over
# capacity. A scan hop from the row channel to the south margin can be left one track short where it
# turns beside a partition, and the detailed router finds that track.
set overflow [routed_overflow -congestion_report_file $out_dir/congestion.rpt]
puts "routed: global, $overflow gcell overflow"
if {$overflow > $route_overflow_limit} { error "global route left $overflow gcell overflow, see $out_dir/congestion.rpt" }
time_on_wires global $func_sdc
puts [format "routed: global, setup %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set overflow [routed_overflow -end_incremental -congestion_report_file $out_dir/congestion_incremental.rpt]
puts "routed: repaired global route, $overflow gcell overflow"
if {$overflow > $route_overflow_limit} { error "repaired global route left $overflow gcell overflow, see $out_dir/congestion_incremental.rpt" }
time_on_wires global $func_sdc
puts [format "routed: repaired, setup %.1f ps, TNS %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# DETAILED ROUTE
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_drc_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set violations [routed_violations $out_dir/route_drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "routed: $violations router violations, $antennas antenna violations"
if {$violations > 0} { error "$violations violations left after detailed routing, see $out_dir/route_drc.rpt" }
puts "routed: [vt_mix]"
write_db $out_dir/route.odb
