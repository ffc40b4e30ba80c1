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
# The partitions' views give the delay from their clock pin to their earliest and latest registers, and the
# tree builder balances the top's registers against them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
detailed_placement
report_cts -out_file $out_dir/cts.rpt

set ::clock_tree_built 1
read_sdc $func_sdc

# PARTITION CLOCK BALANCE
# Port budgets count from the mean clock arrival at all registers, and the partitions hold most of them.
# The top's own registers sit behind their clock gates and come later than the partitions' registers, so
# the top's run, which sees only its own, and flat timing counted the budgets from arrivals some 30 ps
# apart. Each partition's clock pin gets the buffer that brings the mean latency of its registers, given
# beside its timing view, closest to that of the top's registers.
set file [open [file rootname $::env(CHAIN_LIB)].latency]
lassign [split [string trim [read $file]]] latency_clock chain_latency latency_count
close $file
if {$latency_clock ne "clk_core" || ![string is double -strict $chain_latency]} {
  error "cts: no mean register latency of clk_core beside $::env(CHAIN_LIB)"
}
proc top_register_latency {} {
  global chain_master
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $chain_master || [get_property $cell is_macro] || [string match ICG* $master]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
estimate_parasitics -placement
set top_latency [top_register_latency]
set block [ord::get_db_block]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {
  set name [get_full_name $pin]
  set before [pin_arrival $name]
  set wanted [expr {$top_latency - $chain_latency - $before}]
  for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
    set buffer_name clock_balance_$index[expr {$stage ? "_$stage" : ""}]
    set buffer [insert_buffer -buffer_cell [lindex $clock_balance_buffers 0] -load_pins $pin \
      -buffer_name $buffer_name -net_name $buffer_name]
    set inst [$block findInst [get_full_name $buffer]]
    set best {}
    foreach cell $clock_balance_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set added [expr {[pin_arrival $name] - $before}]
      if {$best eq "" || abs($added - $wanted) < abs([lindex $best 1] - $wanted)} { set best [list $cell $added] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "cts: %s wants %.1f ps, %s adds %.1f ps" $name $wanted {*}$best]
    if {$stage + 1 < $clock_balance_stages} {
      estimate_parasitics -placement
      set before [pin_arrival $name]
      set wanted [expr {$wanted - [lindex $best 1]}]
      if {$wanted < 10.0} break
    }
  }
  incr index
}
estimate_parasitics -placement
detailed_placement
puts [format "cts: register latency, top %.1f ps, partitions %.1f ps from their pins" [top_register_latency] $chain_latency]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree stands. Setup is repaired
# with the scan controls held, as in functional mode: left free, they would launch from a port of the core
# clock into the fabric registers' crossing bound, a path that no mode has.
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
