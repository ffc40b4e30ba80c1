source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/power.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use

# The flow leaves the scan controls free, so that their nets get buffer trees and shift paths are timed too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# The top's flops are stitched by clock, three chains on the core clock and one on the fabric clock,
# each snaking through its own column of flops as the partitions' chains do.
source flow/common/cells.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set top_y [expr {[[$block getCoreArea] yMax] / $dbu}]
set fabric_flops {}
foreach cell [all_registers -clock clk_fabric -cells] { dict set fabric_flops [[sta::sta_to_db_inst $cell] getName] 1 }
set flops(core) {}
set flops(fabric) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set domain [expr {[dict exists $fabric_flops [$inst getName]] ? "fabric" : "core"}]
  lappend flops($domain) [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
foreach domain {core fabric} chains [list $core_scan_chains $fabric_scan_chains] {
  set count [llength $flops($domain)]
  if {$count > [llength $chains] * $scan_max_flops} { error "scan: $count $domain flops do not fit [llength $chains] chains" }
  set group [lsort -real -index 1 $flops($domain)]
  foreach chain $chains {
    set position [lsearch $chains $chain]
    set from [expr {$position * $count / [llength $chains]}]
    set to [expr {($position + 1) * $count / [llength $chains] - 1}]
    set order [scan_order [lrange $group $from $to] $scan_band $top_y]
    # A chain never ends on a synchronizer's first stage, so the last flop is swapped with an ordinary one.
    if {[string match $synchronizer_first_stage [lindex $order end]]} {
      set index [lsearch -not -glob [lreverse $order] $synchronizer_first_stage]
      if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
      set index [expr {[llength $order] - 1 - $index}]
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    connect_scan_chain $block $chain $order
    puts "scan: chain $chain of $domain, [llength $order] flops"
  }
}

write_db $out_dir/global_place.odb
