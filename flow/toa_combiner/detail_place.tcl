source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/global_place.odb
read_sdc $func_sdc
source $rc_script
if {$place_clock_pins} {
  source flow/toa_combiner/clock.tcl
  place_partition_clock_pins
}
set_dont_use $dont_use

# The flow leaves the scan controls free, so that their nets get buffer trees and shift paths are timed too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# STREAM PORT BUFFERS
# Each estimator port keeps its buffer at the south edge, and the other buffers between it and its
# partition pin stand in the row channel that the pin faces. The net between the two groups is left alone,
# so that it crosses the south-row partition on M7 unbroken. Repair would otherwise buffer it in the
# nearest free rows, in the spine, and the net would take a long detour through them.
proc partition_path {net chain_master} {
  set cells {}
  set seen {}
  while {[lsearch $seen $net] < 0} {
    lappend seen $net
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $chain_master} { return [list $cells $iterm] }
      if {[lsearch $cells $inst] >= 0 || [llength [$inst getITerms]] > 4} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
          set next [$other getNet]
          lappend cells $inst
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return [list $cells ""]
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
# FAR ROWS
# A bus to the tall die's far rows crosses two partitions. It takes a repeater in the row channel and one
# in the channel between the SRAM edges, at the bus, so that no wire runs over more than one partition.
# The repeaters' names leave out the port's brackets, which the parasitics' readers take for a bus.
proc repeat_far_stream {port_buffer next pin_x name} {
  global stream_repeater chain_master partition_halo row_height
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $chain_master} { lappend tops [[$inst getBBox] yMax] }
  }
  set tops [lsort -integer -unique $tops]
  set stations [lmap top [lrange $tops 0 1] {expr {int($top + $partition_halo * $dbu)}}]
  # The load of the net between the port buffer and the next cell, in the direction of the data
  set port_net ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm getNet] in [lmap other [$next getITerms] {$other getNet}]} {
      set port_net [$iterm getNet]
      set inward [$iterm isOutputSignal]
    }
  }
  if {$port_net eq ""} { error "no net between the port buffer [$port_buffer getName] and [$next getName]" }
  if {!$inward} { set stations [lreverse $stations] }
  set load [expr {$inward ? [lsearch -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""] \
                          : [$port_buffer findITerm A]}]
  foreach y [lreverse $stations] index {1 0} {
    set buffer [insert_buffer -buffer_cell $stream_repeater -load_pins [sta::db_to_sta_pin $load] \
      -buffer_name ${name}_repeater_$index -net_name ${name}_repeated_$index]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation $pin_x $y
    $inst setPlacementStatus PLACED
    set load [$inst findITerm A]
  }
  return 2
}

set moved 0
set repeated 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match cir* [$bterm getName]]} continue
  lassign [partition_path [$bterm getNet] $chain_master] cells partition_pin
  if {$partition_pin eq "" || ![llength $cells]} { error "port [$bterm getName] reaches no partition pin through its buffers" }
  set box [$partition_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set partition [$partition_pin getInst]
  if {[$partition getOrient] in {R0 MY}} {
    set y [expr {[[$partition getBBox] yMax] / $dbu + $partition_halo}]
  } else {
    set y [expr {[[$partition getBBox] yMin] / $dbu - $partition_halo - $row_height}]
  }
  set port_buffer [lindex $cells 0]
  set port_box [$bterm getBBox]
  $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]
  foreach cell [lrange $cells 1 end] {
    $cell setLocation $pin_x [expr {int($y * $dbu)}]
  }
  incr moved [llength $cells]
  # Repair's buffers between the far channel and the pin would only stand in series there.
  if {$stream_repeaters && [[$partition getBBox] yMin] > [[$block getDieArea] yMax] / 2} {
    if {[llength $cells] > 1} {
      remove_buffers {*}[lmap cell [lrange $cells 1 end] {$cell getName}]
      incr removed [expr {[llength $cells] - 1}]
    }
    incr repeated [repeat_far_stream $port_buffer $partition $pin_x [regsub -all {[][]} [$bterm getName] _]]
  }
  foreach iterm [$port_buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne [$bterm getNet] && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
  }
}
puts "stream port buffers moved to the row channel: $moved, far rows: $removed buffers removed and $repeated repeaters put in"

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# TRIAL ROUTE
# A global route shows the wires that the spine's crowding and the partitions' obstructions force, and
# a last repair sizes the cells on those wires. It adds no buffers: on these routes the router's repair
# buffers thousands of nets over the partitions against crosstalk, which no limit asks for.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
check_placement -verbose

write_db $out_dir/detail_place.odb
write_def $out_dir/placed.def
