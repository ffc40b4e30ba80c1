source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage cts $hold_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# HOLD
# Hold is repaired with the test pins free, so that the shift paths through the scan inputs are padded
# along with the functional ones. Sign-off holds them again in each mode.
time_on_wires placement $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# REPORTS
# Setup is reported in functional mode, so the test pins are held again.
time_on_wires placement $::env(SDC)
report_checks -path_delay min -group_path_count 10 -corner fast > $build/reports/hold_fast.txt
report_checks -path_delay min -group_path_count 10 -corner slow > $build/reports/hold_slow.txt
puts [format "hold: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "hold: [vt_mix]"
save_stage hold
