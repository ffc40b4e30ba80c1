source flow/toa_combiner/settings.tcl
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
source $::env(ROUTE_SETTINGS)

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

# EXTRACTED WIRES
# The last repair works on the extracted routed wires, which read setup and hold some ps away from the
# estimates of global routing.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco_routed.spef
time_on_wires $out_dir/eco_routed.spef $func_sdc
puts [format "eco: before, setup %.1f ps, TNS %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set before [cell_places]

# CLOCK LATENCY AND BALANCE ON ROUTED WIRES
# The builder's trees below the taps read up to 9 ps less or 7 ps more on the extracted wires than on the
# placement estimates, and the partitions' long clock wires some 20 ps less. The delay runs' cells ahead of
# the clock gates, then the gates' and the partitions' balance buffers are chosen again here.
source flow/toa_combiner/clock.tcl
set chain_latency [chain_register_latency]
set others [clock_sinks [$block findNet clk_core_tap_registers_out]]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} { lappend gates $inst }
}
# Stages of the core clock's delay run ahead of every gate's feed
set tuned [llength [delay_run clk_core_delay_]]
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {![string match clock_gate_balance_* [$driver getName]]} break
    set iterm [$driver findITerm A]
  }
  set feed [expr {[regexp {^clk_core_delay_(\d+)$} [$driver getName] -> stage] ? $stage + 1 : 0}]
  set tuned [expr {min($tuned, $feed)}]
}
unset_dont_touch [get_cells {clk_core_delay_* clk_fabric_delay_*}]
tune_delay_run eco [delay_run clk_core_delay_ $tuned] $others $clock_core_latency {}
tune_delay_run eco [delay_run clk_fabric_delay_] [clock_sinks [$block findNet clk_fabric_tap_registers_out]] \
  $clock_fabric_latency {}
set_dont_touch [get_cells {clk_core_delay_* clk_fabric_delay_*}]
foreach gate $gates {
  set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
  rebalance_clock_pin [get_full_name [sta::db_to_sta_pin [$gate findITerm CLK]]] {expr {[mean_arrival $others] - [mean_arrival $gated]}}
}
set spare_buffer [$block findInst clk_core_tap_spares]
set spares [clock_sinks [$block findNet clk_core_tap_spares_out]]
rebalance_clock_pin [get_full_name [sta::db_to_sta_pin [$spare_buffer findITerm A]]] {expr {[mean_arrival $others] - [mean_arrival $spares]}}
set top_latency [top_register_latency]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {
  set name [get_full_name $pin]
  rebalance_clock_pin $name {expr {$top_latency - $chain_latency - [pin_arrival $name]}}
}
puts [format "eco: register latency, top %.1f ps, partitions %.1f ps from their pins" [top_register_latency] $chain_latency]
time_on_wires $out_dir/eco_routed.spef $func_sdc
report_spare_arrival eco
puts [format "eco: balanced, setup %.1f ps, TNS %.1f ps, hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# REPAIR
# Slew and load limits first: a net whose wires grew in detailed routing can break them.
global_route -start_incremental
repair_design {*}$eco_slew_options
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
source flow/toa_combiner/scan_inputs.tcl
pad_partition_scan_inputs eco $scan_input_hold_margin {}
read_sdc $func_sdc
detailed_placement
check_placement -verbose

# ROUTES OF CHANGED CELLS
# Each net of a new, resized or moved cell loses its wires and is routed again.
proc route_changes {before round} {
  global out_dir route_overflow_limit route_drc_iterations min_layer max_layer
  set block [ord::get_db_block]
  set nets {}
  set changed 0
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $round, $changed cells changed, [dict size $nets] nets routed again"
  set overflow [routed_overflow -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt]
  puts "eco: $round, global route, $overflow gcell overflow"
  if {$overflow > $route_overflow_limit} { error "the ECO's global route left $overflow gcell overflow, see $out_dir/congestion_eco.rpt" }
  file delete $out_dir/eco_drc.rpt
  detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_drc_iterations \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set violations [routed_violations $out_dir/eco_drc.rpt]
  puts "eco: $round, $violations router violations"
  if {$violations > 0} { error "$violations violations left after the ECO route, see $out_dir/eco_drc.rpt" }
}
route_changes $before repair

# SLEW ON ROUTED WIRES
# The repairs above judge slew on the wires as they stood, and a net routed again can come out longer. Any
# pin still over its limit on the extracted wires gets one more round of repair_design, for a few rounds.
proc slew_violators {} {
  global out_dir
  report_check_types -max_slew -violators > $out_dir/eco_slew.rpt
  set file [open $out_dir/eco_slew.rpt]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}
for {set round 0} 1 {incr round} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/eco_routed.spef
  time_on_wires $out_dir/eco_routed.spef $func_sdc
  set over [slew_violators]
  puts "eco: after [expr {$round ? "slew round $round" : "repair"}], $over pins over their slew limit"
  if {!$over || $round == $eco_slew_rounds} break
  set before [cell_places]
  global_route -start_incremental
  repair_design {*}$eco_slew_options
  detailed_placement
  check_placement -verbose
  route_changes $before "slew round [expr {$round + 1}]"
}
write_db $out_dir/eco.odb
