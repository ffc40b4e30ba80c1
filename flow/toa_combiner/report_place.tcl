source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/detail_place.odb
read_sdc $func_sdc
source $rc_script
if {$place_clock_pins} {
  source flow/toa_combiner/clock.tcl
  place_partition_clock_pins
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# WIRES
# The placed design is timed on a fresh global route, the nearest estimate of its wires before the tree.
global_route -allow_congestion -congestion_report_file $out_dir/place_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area
source flow/toa_combiner/boundary.tcl
report_stream_paths place
