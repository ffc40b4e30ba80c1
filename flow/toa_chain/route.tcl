source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage hold $hold_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
# The router stops here if overflow is left, before any detailed routing is spent on it.
set overflow [routed_overflow -congestion_report_file $build/reports/congestion.txt]
puts "routed: global, $overflow gcell overflow"
require {$overflow == 0} "global route left $overflow gcell overflow, see $build/reports/congestion.txt"
time_on_wires global $::env(SDC)
puts [format "routed: global, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -max_utilization $max_utilization
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
set overflow [routed_overflow -end_incremental -congestion_report_file $build/reports/congestion_incremental.txt]
puts "routed: repaired global route, $overflow gcell overflow"
require {$overflow == 0} "repaired global route left $overflow gcell overflow, see $build/reports/congestion_incremental.txt"
time_on_wires global $::env(SDC)
puts [format "routed: repaired, setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# DETAILED ROUTE
lassign [split $signal_layers -] lowest highest
file delete $build/reports/route_drc.txt
detailed_route -output_drc $build/reports/route_drc.txt -droute_end_iter $route_drc_iterations \
  -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set violations [routed_violations $build/reports/route_drc.txt]
set antennas [check_antennas -report_file $build/reports/antenna.txt]
puts "routed: $violations router violations, $antennas antenna violations"
require {$violations == 0} "$violations violations left after detailed routing, see $build/reports/route_drc.txt"
save_stage route
