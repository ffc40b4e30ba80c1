source flow/toa_combiner/settings.tcl
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
source $::env(ROUTE_SETTINGS)

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
global_route -allow_congestion
time_on_wires global $func_sdc
puts [format "hold: before, setup %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# HOLD
# Hold is repaired with the test pins free, so that the shift paths through the scan inputs are padded
# along with the functional ones. Sign-off holds them again in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source flow/toa_combiner/scan_inputs.tcl
pad_partition_scan_inputs hold $scan_input_hold_margin {
  global_route -allow_congestion
  time_on_wires global $func_sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
}
check_placement -verbose

# REPORTS
global_route -allow_congestion
time_on_wires global $func_sdc
report_checks -path_delay min -group_path_count 10 -corner fast > $out_dir/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $out_dir/hold_slow.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $out_dir/hold_setup.rpt
puts [format "hold: repaired, setup %.1f ps, TNS %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# SCAN SHIFT
# Scan shift takes each reset from its pin and times the pin as an input of its own domain, a hold
# relation that functional mode does not have. The shift constraints replace the functional ones for a
# last hold repair, and the next stage reads the functional ones again.
suppress_message STA 3451
suppress_message STA 1556
time_on_wires global -mode shift $shift_sdc
puts [format "hold: scan shift, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion
time_on_wires global -mode shift $shift_sdc
report_checks -path_delay min -group_path_count 10 -corner fast > $out_dir/hold_shift_fast.rpt
puts [format "hold: scan shift repaired, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
puts "hold: [vt_mix]"
write_db $out_dir/hold.odb
