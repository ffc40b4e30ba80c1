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
# The layout flow's views are written from the flow's extraction, and the top's flow balances its clock
# against their register latency. Sign-off's views are written in both modes from sign-off's extraction
# of their corner, since the flow's reads about 13% more capacitance and put the output arcs up to
# 10.6 ps late at SS (run r18).
foreach name {VIEW_MODE VIEW_SPEF VIEW_LIB} {
  require {[info exists ::env($name)]} "views: $name is not set"
}
require {[file isfile $::env(VIEW_SPEF)] && [file size $::env(VIEW_SPEF)] > 0} "$::env(VIEW_SPEF) is missing or empty"
set ::clock_tree_built 1
set ::mode $::env(VIEW_MODE)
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
source $kit/setRC.tcl
time_on_wires $::env(VIEW_SPEF) $build/views/toa_chain_views.sdc

# REGISTER LATENCY
# The top balances its own registers against the mean clock latency of the partition's registers, which
# the view's clock tree arcs (earliest and latest register) don't give. SRAMs and clock gates are no sinks.
if {[info exists ::env(VIEW_LATENCY)]} {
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
  set file [open $::env(VIEW_LATENCY) w]
  puts $file [format "clk_core %.2f %d" $latency $latency_count]
  close $file
  puts [format "views: mean register latency %.1f ps" $latency]
}

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name toa_chain $::env(VIEW_LIB)
puts [format "views: %s %s from %s, setup %.1f ps, hold %.1f ps" $view $::mode [file tail $::env(VIEW_SPEF)] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
