source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_db $out_dir/detail_place.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
source $::env(ROUTE_SETTINGS)

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# The partitions' views give the delay from their clock pin to their registers, about 187 ps at this
# corner, and the tree builder balances the top's registers against the partitions' registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
detailed_placement
report_cts -out_file $out_dir/cts.rpt

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree stands. Setup is repaired
# with the scan controls held, as in functional mode: left free, they would launch from a port of the core
# clock into the fabric registers' crossing bound, a path that no mode has.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
foreach clock {clk_core clk_fabric} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  puts [format "cts: %s mean arrival at %d register clock pins %.1f ps" $clock $count [expr {$sum / $count}]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {
  puts [format "cts: %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts [format "cts: tree built, setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# REPAIR
# The long wires between the partitions, the spine and the west pins end on M6 and M7, which the placement
# estimate prices at the average layer's resistance. Setup is repaired on a trial global route instead.
global_route -allow_congestion
estimate_parasitics -global_routing
puts [format "cts: global route, setup %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_latency -include_internal_latency > $out_dir/cts_latency.rpt
report_clock_skew -include_internal_latency > $out_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/cts_setup.rpt
puts [format "cts: repaired, setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "cts: [vt_mix]"
write_db $out_dir/cts.odb
