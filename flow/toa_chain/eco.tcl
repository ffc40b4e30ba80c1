source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage route $hold_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EXTRACTED WIRES
# The last repair works on the extracted routed wires, which read setup and hold some ps away from the
# estimates of global routing.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/reports/eco_routed.spef
time_on_wires $build/reports/eco_routed.spef $::env(SDC)
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set before [cell_places]

# REPAIR
global_route -start_incremental
repair_timing -setup -max_utilization $max_utilization
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
read_sdc $::env(SDC)
detailed_placement
check_placement -verbose

# ROUTES OF CHANGED CELLS
# Each net of a new, resized or moved cell loses its wires and is routed again.
set after [cell_places]
set nets {}
set changed 0
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed, [dict size $nets] nets routed again"
set overflow [routed_overflow -end_incremental -congestion_report_file $build/reports/congestion_eco.txt]
puts "eco: global route, $overflow gcell overflow"
require {$overflow == 0} "the ECO's global route left $overflow gcell overflow, see $build/reports/congestion_eco.txt"

lassign [split $signal_layers -] lowest highest
file delete $build/reports/eco_drc.txt
detailed_route -output_drc $build/reports/eco_drc.txt -droute_end_iter $route_drc_iterations \
  -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set violations [routed_violations $build/reports/eco_drc.txt]
puts "eco: $violations router violations"
require {$violations == 0} "$violations violations left after the ECO route, see $build/reports/eco_drc.txt"
save_stage eco
