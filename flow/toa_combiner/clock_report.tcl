source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/finish.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
read_spef $out_dir/final.spef

# CLOCK LATENCY AT SS
# Arrival at each partition's clock pin and the mean over the top's own registers, on the flow's
# extraction of the finished layout. The partitions' registers count at their pin's arrival plus the mean
# latency that their view gives.
set file [open [file rootname $::env(CHAIN_LIB)].latency]
lassign [split [string trim [read $file]]] latency_clock chain_latency chain_count
close $file
if {$latency_clock ne "clk_core" || ![string is double -strict $chain_latency]} {
  error "clock_report: no mean register latency of clk_core beside $::env(CHAIN_LIB)"
}
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $chain_master || [get_property $cell is_macro] || [string match ICG* $master]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set all_sum $sum
set all_count $count
foreach pin [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"] {get_full_name $pin}]] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts [format "clock_report: %s %.1f ps" $pin $arrival]
  set all_sum [expr {$all_sum + ($arrival + $chain_latency) * $chain_count}]
  incr all_count $chain_count
}
puts [format "clock_report: clk_core top registers %d, mean %.1f ps; all registers %d, mean %.1f ps" $count [expr {$sum / $count}] \
  $all_count [expr {$all_sum / $all_count}]]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_fabric -cells] -filter "is_register_clock"] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
puts [format "clock_report: clk_fabric registers %d, mean %.1f ps" $count [expr {$sum / $count}]]
