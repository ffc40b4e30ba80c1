source flow/common/stage.tcl
set view $::env(VIEW)

# ABSTRACT
# Outline, north-edge pins, M6 supply straps as pins, and every layer up to M6 blocked over the die.
if {$view eq "abstract"} {
  read_views
  read_db $build/finish.odb
  write_abstract_lef -bloat_occupied_layers $build/toa_chain.lef
  exit
}

# TIMING VIEW
# One corner and one mode a session, so that each view gets its own corner's delays. The SDC is read
# without its driving cells, which the model would otherwise add to every arc from a port.
set ::clock_tree_built 1
set ::mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
read_views [list $view]
read_db $build/finish.odb

set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
require {[llength $kept] < [llength $lines]} "no set_driving_cell line found in $::env(SDC)"
file mkdir $build/views
set file [open $build/views/toa_chain_views.sdc w]
puts $file [join $kept \n]
close $file
read_sdc $build/views/toa_chain_views.sdc
source $kit/setRC.tcl
read_spef $build/final.spef

# SHIFT VIEW
# Written beside the functional one, which the layout flow reads, and merged with it for sign-off.
if {$::mode eq "shift"} {
  write_timing_model -library_name toa_chain_${view}_shift -cell_name toa_chain $build/views/toa_chain_${view}_shift.lib
  puts [format "views: %s shift, setup %.1f ps, hold %.1f ps" $view [sta::worst_slack -max] [sta::worst_slack -min]]
  exit
}

# REGISTER LATENCY
# The top balances its own registers against the mean clock latency of the partition's registers, which
# the view's clock tree arcs (earliest and latest register) don't give. SRAMs and clock gates are no sinks.
set latency_sum 0.0
set latency_count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
  incr latency_count
}
require {$latency_count > 0} "no register clock pins of clk_core found"
set latency [expr {$latency_sum / $latency_count}]
set file [open $build/toa_chain_$view.latency w]
puts $file [format "clk_core %.2f %d" $latency $latency_count]
close $file

write_timing_model -library_name toa_chain_$view -cell_name toa_chain $build/toa_chain_$view.lib
puts [format "views: %s, setup %.1f ps, hold %.1f ps, mean register latency %.1f ps" $view [sta::worst_slack -max] \
  [sta::worst_slack -min] $latency]
