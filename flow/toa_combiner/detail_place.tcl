source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/global_place.odb
read_sdc $func_sdc
source $rc_script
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
# partition pin stand in the row channel beside that pin. The net between the two groups is left alone,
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
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $chain_master} continue
  lappend row_tops [expr {[[$inst getBBox] yMax] / $dbu}]
  lappend row_bottoms [expr {[[$inst getBBox] yMin] / $dbu}]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set channel_low [expr {[tcl::mathfunc::min {*}$row_tops] + $partition_halo}]
set channel_high [expr {[tcl::mathfunc::max {*}$row_bottoms] - $partition_halo - $row_height}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match cir* [$bterm getName]]} continue
  lassign [partition_path [$bterm getNet] $chain_master] cells partition_pin
  if {$partition_pin eq "" || ![llength $cells]} { error "port [$bterm getName] reaches no partition pin through its buffers" }
  set box [$partition_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set y [expr {$pin_y < ($channel_low + $channel_high) / 2 ? $channel_low : $channel_high}]
  set port_buffer [lindex $cells 0]
  set port_box [$bterm getBBox]
  $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]
  foreach cell [lrange $cells 1 end] {
    $cell setLocation $pin_x [expr {int($y * $dbu)}]
  }
  incr moved [llength $cells]
  foreach iterm [$port_buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne [$bterm getNet] && [$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
  }
}
puts "stream port buffers moved to the row channel: $moved"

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
