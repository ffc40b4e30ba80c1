source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off before the tree. After it, each facing pair gets a leaf buffer of its own at
# the head of its pin channel, fed from the net that feeds the nearest register's leaf buffer, so the
# SRAMs are clocked at the registers' depth.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm $macro_clock_pin]
    lassign [$iterm getAvgXY] found x y
    lappend macro_pins [list $x $y $iterm]
    set macro_net [$iterm getNet]
    $iterm disconnect
  }
}
require {[llength $macro_pins] == 8} "expected 8 SRAM clock pins, found [llength $macro_pins]"
set macro_pins [lsort -integer -index 0 $macro_pins]

set registers {}
foreach iterm [$macro_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend registers $iterm
  }
}
require {[llength $registers] > 0} "no register shares the SRAM clock"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

# SRAM LEAVES
foreach {west east} $macro_pins {
  lassign $west west_x y west_pin
  lassign $east east_x y east_pin
  set x [expr {($west_x + $east_x) / 2}]
  set nearest ""
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $iterm
      set best $distance
    }
  }
  set leaf [[$nearest getNet] getFirstOutput]
  set feed [[$leaf getInst] findITerm A]
  require {[$feed getNet] ne "NULL"} "leaf driver [[$leaf getInst] getName] has no input net"
  $west_pin connect [$feed getNet]
  $east_pin connect [$feed getNet]
  set loads [get_pins [list [[$west_pin getInst] getName]/$macro_clock_pin [[$east_pin getInst] getName]/$macro_clock_pin]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $macro_clock_buffer_offset}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts "cts: SRAM pair at x [format %.3f [expr {$x / double($dbu)}]] fed from [[$feed getNet] getName]"
}
detailed_placement
report_cts -out_file $build/reports/cts.txt

# REPAIR
set ::clock_tree_built 1
time_on_wires placement $::env(SDC)
repair_timing -setup -max_utilization $max_utilization
detailed_placement
check_placement -verbose

# REPORTS
time_on_wires placement $::env(SDC)
report_clock_skew > $build/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/cts_paths.txt
puts [format "cts: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]
puts "cts: [vt_mix]"
save_stage cts
