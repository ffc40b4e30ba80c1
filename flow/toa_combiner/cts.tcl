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

# CLOCK TRUNKS
# Each clock's trunk is built here, so that it does not move with the placement. It runs from the clock's
# pin east along the row channel to the middle of the spine, a buffer at most every clock_trunk_step um.
# Left to the tree builder, the core clock reached the spine's registers by a detour whose buffers, and
# the registers' latency with them, changed when the spine grew by two sites (run r30).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $chain_master} { lappend column_x [[$inst getBBox] xMin] }
}
set column_x [lsort -integer -unique $column_x]
if {[llength $column_x] ni {2 4}} { error "cts: the partitions stand in [llength $column_x] columns, not 2 or 4" }
set chain_width [[[ord::get_db] findMaster $chain_master] getWidth]
set spine_west [lindex $column_x [expr {[llength $column_x] / 2 - 1}]]
set spine_east [lindex $column_x [expr {[llength $column_x] / 2}]]
set hub_x [expr {($spine_west + $chain_width + $spine_east) / 2.0 / $dbu}]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {round($x * $dbu) - [[$cell getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $output
}

# Disconnects the clock pin's loads and buffers its net out to the hub; returns the loads, the net that
# reaches the hub and the trunk's height.
proc clock_trunk {port hub_x} {
  global clock_trunk_buffer clock_trunk_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x0 [expr {[$box xMax] / double($dbu)}]
  set net [$bterm getNet]
  set loads [$net getITerms]
  foreach iterm $loads { $iterm disconnect }
  set stations [expr {max(1, int(ceil(($hub_x - $x0) / $clock_trunk_step)))}]
  for {set station 0} {$station < $stations} {incr station} {
    set x [expr {$x0 + $station * ($hub_x - $x0) / $stations}]
    set net [clock_buffer ${port}_trunk_$station $clock_trunk_buffer $net $x $y]
  }
  puts [format "cts: %s trunk of %d buffers to %.3f um" $port $stations $hub_x]
  return [list $loads $net $y]
}

# The core clock's trunk splits at the hub. The partitions' clock pins hang on a tap of their own, and
# the top's registers on a tap behind a run of delay buffers, since the partitions' registers sit about
# 200 ps behind their pins. Clock gates take the hub's net and are balanced once the tree stands.
lassign [clock_trunk clk_core $hub_x] loads hub_net trunk_y
set partition_tap [clock_buffer clk_core_tap_partitions $clock_tap_buffer $hub_net $hub_x $trunk_y]
set net $hub_net
set delay_nets [list $hub_net]
set stage 0
foreach cell $clock_register_delay {
  set net [clock_buffer clk_core_delay_$stage $cell $net $hub_x $trunk_y]
  lappend delay_nets $net
  incr stage
}
set register_tap [clock_buffer clk_core_tap_registers $clock_tap_buffer $net $hub_x $trunk_y]
# The spare flops stand in every part of the rows, far from the registers, and get a tap of their own, so
# that they do not deepen the registers' tree. Fed from the end of the delay run, the spares came 24 to 38 ps
# after the registers' mean (100 ps on the tall die), so the tap is fed and balanced as a clock gate is.
set spare_tap [clock_buffer clk_core_tap_spares $clock_tap_buffer $hub_net $hub_x $trunk_y]
set gates {}
foreach iterm $loads {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $chain_master} {
    $iterm connect $partition_tap
  } elseif {[string match spare_* [[$iterm getInst] getName]]} {
    $iterm connect $spare_tap
  } elseif {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    $iterm connect $hub_net
    lappend gates [$iterm getInst]
  } else {
    $iterm connect $register_tap
  }
}
# The fabric clock's registers hang on a tap behind a delay run of their own.
lassign [clock_trunk clk_fabric $hub_x] loads net trunk_y
set stage 0
foreach cell $clock_fabric_delay {
  set net [clock_buffer clk_fabric_delay_$stage $cell $net $hub_x $trunk_y]
  incr stage
}
set fabric_tap [clock_buffer clk_fabric_tap_registers $clock_tap_buffer $net $hub_x $trunk_y]
foreach iterm $loads { $iterm connect $fabric_tap }
global_connect

# TREE
# The builder works below the taps and the clock gates, and balances each partition's clock pin by the
# delay that the partition's view gives to its earliest and latest registers.
set tree_nets [lmap net [list $partition_tap $register_tap $spare_tap $fabric_tap] {$net getName}]
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
detailed_placement
report_cts -out_file $out_dir/cts.rpt

set ::clock_tree_built 1
read_sdc $func_sdc

# CLOCK LATENCY
# A clock gate takes its feed from the delay run as far down as its registers can wait. The builder's
# trees below the taps came out up to 22 ps apart between placements that differed by one site of spine,
# so the timer then chooses the cells of each delay run ahead of the gates, stage by stage from
# clock_delay_buffers, to bring the mean latency of the registers behind it to the clock's target.
source flow/toa_combiner/clock.tcl
# Arrival at the input of the delay run's next cell, which stands at the hub.
proc hub_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clk_core_* [[$iterm getInst] getName]]} {
      return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
  }
}
estimate_parasitics -placement
set others [clock_sinks $register_tap]
set tuned [llength $clock_register_delay]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set wanted [expr {[mean_arrival $others] - [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]}]
  set feed 0
  for {set stage 1} {$stage < [llength $delay_nets]} {incr stage} {
    if {[hub_arrival [lindex $delay_nets $stage]] - [hub_arrival $hub_net] < $wanted} { set feed $stage }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $delay_nets $feed]
  set tuned [expr {min($tuned, $feed)}]
}
tune_delay_run cts [delay_run clk_core_delay_ $tuned] $others $clock_core_latency {estimate_parasitics -placement}
tune_delay_run cts [delay_run clk_fabric_delay_] [clock_sinks $fabric_tap] $clock_fabric_latency {estimate_parasitics -placement}
# The spare tap is fed once the delay run stands, since the tuned stages lie ahead of its feed too.
set spare_buffer [$block findInst clk_core_tap_spares]
set spares [clock_sinks $spare_tap]
set wanted [expr {[mean_arrival $others] - [mean_arrival $spares]}]
set feed 0
for {set stage 1} {$stage < [llength $delay_nets]} {incr stage} {
  if {[hub_arrival [lindex $delay_nets $stage]] - [hub_arrival $hub_net] < $wanted} { set feed $stage }
}
[$spare_buffer findITerm A] disconnect
[$spare_buffer findITerm A] connect [lindex $delay_nets $feed]
estimate_parasitics -placement

# CLOCK BALANCE
# Buffers ahead of each clock gate bring its registers to the mean of the others, and buffers ahead of
# each partition's clock pin bring the partition's registers to the mean of the top's.
set chain_latency [chain_register_latency]
set index 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
  set wanted [expr {[mean_arrival $others] - [mean_arrival $gated]}]
  balance_clock_pin [get_full_name [sta::db_to_sta_pin $clock_pin]] $wanted 0 $clock_gate_balance_stages clock_gate_balance_$index
  puts [format "cts: %s, %d registers at %.1f ps, the others at %.1f ps" [$gate getName] [llength $gated] \
    [mean_arrival $gated] [mean_arrival $others]]
  incr index
}
balance_clock_pin [get_full_name [sta::db_to_sta_pin [$spare_buffer findITerm A]]] \
  [expr {[mean_arrival $others] - [mean_arrival $spares]}] 0 $clock_gate_balance_stages clock_gate_balance_spares
puts [format "cts: spare tap, %d flops at %.1f ps, the others at %.1f ps" [llength $spares] [mean_arrival $spares] \
  [mean_arrival $others]]
set top_latency [top_register_latency]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {
  set name [get_full_name $pin]
  balance_clock_pin $name [expr {$top_latency - $chain_latency - [pin_arrival $name]}] $clock_balance_stages \
    $clock_balance_stages clock_balance_$index
  incr index
}
estimate_parasitics -placement
detailed_placement
set_dont_touch [get_cells {clk_core_trunk_* clk_core_tap_* clk_core_delay_* clk_fabric_trunk_* clk_fabric_tap_* clk_fabric_delay_*}]
puts [format "cts: register latency, top %.1f ps, partitions %.1f ps from their pins" [top_register_latency] $chain_latency]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree stands. Setup is repaired
# with the scan controls held, as in functional mode: left free, they would launch from a port of the core
# clock into the fabric registers' crossing bound, a path that no mode has.
time_on_wires placement $func_sdc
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
report_spare_arrival cts
puts [format "cts: tree built, setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# REPAIR
# The long wires between the partitions, the spine and the west pins end on M6 and M7, which the placement
# estimate prices at the average layer's resistance. Setup is repaired on a trial global route instead.
global_route -allow_congestion
time_on_wires global $func_sdc
puts [format "cts: global route, setup %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
global_route -allow_congestion
time_on_wires global $func_sdc
report_clock_latency -include_internal_latency > $out_dir/cts_latency.rpt
report_clock_skew -include_internal_latency > $out_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/cts_setup.rpt
puts [format "cts: repaired, setup %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "cts: [vt_mix]"
write_db $out_dir/cts.odb
