source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/spares.odb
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

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# RESULT REGISTERS
# Each register that drives a result port stands with its port buffer a few rows above its pin, so that the
# port's path does not rest on where global placement left the register. Only buffers and inverters stand
# between such a register and its pin. They move before the scan chains are stitched by place, and before
# the next stage's repair, which then buffers the registers' inputs from where they stand.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
proc port_driver_path {bterm} {
  set cells {}
  set net [$bterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} { return $cells }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}}]
    set inputs [lsearch -all -inline -not $inputs ""]
    if {[llength $inputs] != 1} { return {} }
    set net [lindex $inputs 0]
  }
}
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match res_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set cells [port_driver_path $bterm]
  if {![llength $cells]} { error "result port [$bterm getName] is not driven by a register through buffers" }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set step 0
  foreach cell $cells {
    incr step
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
      [expr {int([[$block getCoreArea] yMin] + $step * $result_register_rows * $row_height * $dbu / [llength $cells])}]
  }
  incr placed
}
puts "result registers placed above their pins: $placed"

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
    # Nor does it start on a spare flop. The first flop takes scan_in and counts as a port register, and the
    # spares' own tap clocks them some 60 ps after the registers' mean, beyond the port skew allowed.
    if {[string match spare_* [lindex $order 0]]} {
      set index [lsearch -not -glob $order spare_*]
      set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
    }
    connect_scan_chain $block $chain $order
    puts "scan: chain $chain of $domain, [llength $order] flops"
  }
}

# PARTITION CHAIN ENDS
# Each partition chain ends in a scan flop of the top near its scan_out pin on the west edge. The way from an
# east partition to the pin then takes a whole cycle, where it had only what the port budget leaves after
# the partition's own share. The flop takes the chain in shift and capture alike. The flops stand in the
# row channel beside the westmost partition clock pin with the pins' buffers, which leaves the channel's
# mouth to the clock's root. Placed at the die edge, they made the whole tree some 70 to 90 ps longer.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set clock_net [[$block findBTerm clk_core] getNet]
set end_master [[ord::get_db] findMaster $scan_end_flop]
set west_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $chain_master} {
    lappend west_clock [[[$inst findITerm clk_core] getBBox] xMin]
  }
}
set west_clock [tcl::mathfunc::min {*}$west_clock]
set ends 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $chain_master} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    # The placer may have put buffers on the way; the flop goes in ahead of the one at the pin.
    set net [$iterm getNet]
    set buffer ""
    while {[llength [$net getBTerms]] == 0} {
      set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] {
        expr {[$load isOutputSignal] ? "" : $load}
      }] ""]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan: [$inst getName]/scan_out\[$bit\] reaches no port through buffers alone"
      }
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm Y] getNet]
    }
    if {$buffer eq ""} { error "scan: [$inst getName]/scan_out\[$bit\] has no port buffer" }
    set port [lindex [$net getBTerms] 0]
    set row [[$port getBBox] yMin]
    set name scan_end_[$inst getName]_$bit
    set flop [odb::dbInst_create $block $end_master $name]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set output [odb::dbNet_create $block ${name}_q]
    $input disconnect
    $input connect $output
    [$flop findITerm D] connect $feed
    [$flop findITerm SI] connect $feed
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    foreach cell [list $flop $buffer] {
      $cell setLocation $west_clock $row
      $cell setPlacementStatus PLACED
    }
    incr ends
  }
}
if {$ends != 32} { error "scan: $ends partition chains found, not 32" }

# TOP CHAIN ENDS
# The top's own core chains end the same way. With the spare flops among them, the east column's chain
# ended on a flop some 400 um from its scan_out pin, and that path missed the port's budget in func.
foreach chain $core_scan_chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set feed [$port getNet]
  set name scan_end_top_$chain
  set flop [odb::dbInst_create $block $end_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  $port disconnect
  $port connect $output
  [$flop findITerm D] connect $feed
  [$flop findITerm SI] connect $feed
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm CLK] connect $clock_net
  $flop setLocation $west_clock [[$port getBBox] yMin]
  $flop setPlacementStatus PLACED
  incr ends
}
global_connect
puts "scan: $ends partition and top chains end in a flop beside their pins"

write_db $out_dir/global_place.odb
