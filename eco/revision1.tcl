source flow/toa_combiner/settings.tcl
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
source flow/common/cells.tcl
set_thread_count $threads
read_db $::env(BASE_DIR)/finish.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
source $::env(ROUTE_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The change's nets are routed on M2 and M3 alone, with V1 into the spares' M1 pins and V2 between them.
# Every layer from V3 up stays as the base top has it.
set eco_min_layer M2
set eco_max_layer M3

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

proc signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

# A wire on V3 or above must stay as it is.
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 3} { return 1 }
  }
  return 0
}

# TIMING OF THE CHANGE
# Worst setup and hold at the endpoints that the change reaches, at both corners of the flow. The shift
# constraints replace the functional ones, so shift comes last.
proc change_slacks {label modes} {
  set endpoints [concat [get_ports {ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[10] ahb_hrdata[11]}] \
    [get_pins {u_ahb_slave.response*/D u_ahb_slave.control_write*/D}]]
  foreach mode $modes {
    if {$mode eq "shift"} {
      suppress_message STA 3451
      suppress_message STA 1556
      read_sdc -mode shift $::shift_sdc
    }
    foreach corner $::timing_corners {
      set line [format "eco: %s, %s at %s," $label $mode $corner]
      foreach {delay name} {max setup min hold} {
        tee -variable text -quiet [list report_checks -path_delay $delay -to $endpoints -corner $corner -format end]
        if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
          error "eco: no $name slack at the change's endpoints in $mode at $corner"
        }
        append line [format " %s %.1f ps" $name $slack]
      }
      puts $line
    }
  }
}

# BASE NETS
# Each input is found from its port through the input and hold buffers to the net that feeds logic, and each
# register by its name, whose flop drives QN, the complement of the register.
proc input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set sinks [net_sinks $net]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} break
    set net [[signal_pin [[lindex $sinks 0] getInst]] getNet]
  }
  return $net
}

proc register_complement {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
      set pin [$inst findITerm QN]
      if {$pin eq "NULL"} { error "eco: [$inst getName] has no QN pin" }
      dict set found $bit [$pin getNet]
    }
  }
  return $found
}

# The output buffer of each read data bit, whose input the change takes over.
proc output_buffer {port} {
  set driver [net_driver [[$::block findBTerm $port] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} { error "eco: $port is not driven by a buffer" }
  return [[$driver getInst] findITerm A]
}

set size0 [input_net {ahb_hsize[0]}]
set size1 [input_net {ahb_hsize[1]}]
set size2 [input_net {ahb_hsize[2]}]
set address0 [input_net {ahb_haddr[0]}]
set address1 [input_net {ahb_haddr[1]}]
set write [input_net ahb_hwrite]
set index [register_complement {u_ahb_slave\.register_index}]
set response [register_complement {u_ahb_slave\.response}]
if {[dict size $index] != 10 || [dict size $response] != 3} {
  error "eco: found [dict size $index] register_index and [dict size $response] response flops"
}
foreach bit {8 9 10 11} {
  set data_buffer($bit) [output_buffer "ahb_hrdata\[$bit\]"]
  set data_old($bit) [$data_buffer($bit) getNet]
}
foreach name {size0 size1 size2 address0 address1 write} {
  puts "eco: $name is net [[set $name] getName]"
}

read_spef $::env(BASE_DIR)/final.spef
change_slacks before func
# The base top's parasitics stay loaded until the change is extracted, so each pin that it connects is
# reported once as missing from them.
suppress_message STA 3192

# SPARE CELLS
# Every free spare gate of the top, by group and kind, with the group's tie nets.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_\d+_(\w+)$} [$inst getName] -> group kind]} continue
  if {$kind in {SDFHx1 TIEHIx1 TIELOx1}} continue
  dict lappend spares $kind $inst
}
proc group_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  return $group
}
proc tie_net {group level} {
  set net [$::block findNet ${group}_$level]
  if {$net eq "NULL"} { error "eco: no tie net ${group}_$level" }
  return $net
}

# LOGIC OF THE CHANGE
# Each gate names a function and its inputs. A function may be built by several kinds of spare, with their
# pins and the ties of pins left over: HIGH and LOW are the tie nets of the spare's own group. The first
# kind of each function is its own cell, and the others stand in for it where that is nearer by more than
# the spacing of the groups.
set forms {
  NAND  {{NAND2x1 {A 0 B 1}} {AOI21x1 {A1 0 A2 1 B LOW}} {OAI21x1 {A1 0 A2 LOW B 1}}}
  NOR   {{NOR2x1 {A 0 B 1}} {OAI21x1 {A1 0 A2 1 B HIGH}} {AOI21x1 {A1 0 A2 HIGH B 1}}}
  INV   {{INVx1 {A 0}} {XOR2x1 {A 0 B HIGH}} {NAND2x1 {A 0 B HIGH}} {NOR2x1 {A 0 B LOW}}}
  AO21  {{AO22x1 {A1 0 A2 1 B1 2 B2 HIGH}}}
  AOI21 {{AOI21x1 {A1 0 A2 1 B 2}}}
  OAI21 {{OAI21x1 {A1 0 A2 1 B 2}}}
}
set form_penalty [expr {8 * $dbu}]

# Read data. A read of CONFIG in the data phase sets bits 11:8 to the revision. Each bit is an AO22 next to
# its output buffer, whose A2 is tied high for a one and low for a zero, so that a later revision re-ties
# that pin alone. Its B input carries the base read data, the timed path to the port.
set revision 1
set gates {}
set anchors [dict create]
foreach bit {8 9 10 11} {
  set level [expr {($revision >> ($bit - 8)) & 1 ? "HIGH" : "LOW"}]
  lappend gates data$bit [list AO21 config $level $data_old($bit)]
  dict set anchors data$bit [list [iterm_place $data_buffer($bit)]]
}

# Sub-word reads. The base logic refuses every transfer whose shape is not a word at a word address, by a
# function of hsize and haddr[1:0] alone. The change ties those inputs to a word at address 0 and gives
# haddr[0]'s place the new refusal: hsize[2], hsize 3'b011, a misaligned halfword or word, or a write of
# less than a word.
lappend gates \
  aligned      [list OAI21 $address1 $address0 $size1] \
  misaligned_n [list OAI21 $size1 $address0 $size0] \
  size1_n      [list INV $size1] \
  legal_size   [list AOI21 $write size1_n $size2] \
  legal_n      [list NAND aligned legal_size] \
  legal        [list INV legal_n] \
  refused      [list NAND misaligned_n legal]
set places {}
foreach net [list $size0 $size1 $size2 $address0 $address1 $write] {
  lappend places [iterm_place [net_driver $net]]
  foreach iterm [net_sinks $net] { lappend places [iterm_place $iterm] }
}
foreach name {aligned misaligned_n size1_n legal_size legal_n legal refused} { dict set anchors $name $places }

# CONFIG in the data phase: the response is a read (3'd4) and the register index is 2. The flops drive the
# complements of both. A flop output whose wire reaches V3 or above is taken behind its inverter or buffer
# where that net stays lower, since a new branch of such a wire could leave M3.
proc literal {net sense} {
  if {![upper_wire $net]} { return [list $net $sense] }
  foreach iterm [net_sinks $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(INV|BUF)x} $master -> kind]} continue
    set out [[signal_pin [$iterm getInst]] getNet]
    if {[upper_wire $out]} continue
    puts "eco: [$net getName] has wire above M3, taken behind [[$iterm getInst] getName] as [$out getName]"
    return [list $out [expr {$kind eq "INV" ? !$sense : $sense}]]
  }
  puts "eco: [$net getName] has wire above M3 and no lower tap"
  return [list $net $sense]
}

# An AND of literals, each a net and the level at which it holds: pairs of terms true at 1 meet in a NAND,
# pairs true at 0 in a NOR, until one term is left, which ends true at 1.
proc and_tree {prefix terms gate_list} {
  upvar $gate_list gates
  set count 0
  while {[llength $terms] > 1} {
    set high {}
    set low {}
    foreach term $terms {
      if {[lindex $term 1]} { lappend high [lindex $term 0] } else { lappend low [lindex $term 0] }
    }
    if {[llength $high] == 1 && [llength $low] == 1} {
      set name ${prefix}_[incr count]
      lappend gates $name [list INV [lindex $high 0]]
      set high {}
      lappend low $name
    }
    set terms {}
    foreach {a b} $high {
      if {$b eq ""} { lappend terms [list $a 1]; continue }
      set name ${prefix}_[incr count]
      lappend gates $name [list NAND $a $b]
      lappend terms [list $name 0]
    }
    foreach {a b} $low {
      if {$b eq ""} { lappend terms [list $a 0]; continue }
      set name ${prefix}_[incr count]
      lappend gates $name [list NOR $a $b]
      lappend terms [list $name 1]
    }
  }
  lassign [lindex $terms 0] name sense
  if {!$sense} {
    set inverted ${prefix}_[incr count]
    lappend gates $inverted [list INV $name]
    set name $inverted
  }
  return $name
}

set config_register 2
set read_response 4
set terms {}
dict for {bit net} $index { lappend terms [literal $net [expr {!(($config_register >> $bit) & 1)}]] }
dict for {bit net} $response { lappend terms [literal $net [expr {!(($read_response >> $bit) & 1)}]] }
set config_gates {}
set last [and_tree config $terms config_gates]
set config_gates [lreplace $config_gates end-1 end-1 config]
if {[lindex $config_gates end-1] ne "config" || [lindex $config_gates end-3] eq $last} {
  error "eco: the decode of CONFIG does not end in its last gate"
}
lappend gates {*}$config_gates
set places {}
foreach net [concat [dict values $index] [dict values $response]] { lappend places [iterm_place [net_driver $net]] }
foreach {name gate} $config_gates { dict set anchors $name $places }
# MAPPING
# Gates are taken in order, each by the free spare of a fitting kind nearest to the base cells of its part
# of the change, so that the read data gates sit by their output buffers and the nearest groups fill first.
# Only the groups nearest the slave's cells are offered: a group further off, in a channel between
# partitions, drew its wires through the channel's upper layers, whose neighbours the router then moved.
set eco_groups 5
set places {}
dict for {name points} $anchors { lappend places {*}$points }
set centre_x [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
set group_distance [dict create]
foreach inst [dict get $spares INVx1] {
  lassign [iterm_place [signal_pin $inst]] sx sy
  set distance [expr {abs($sx - $centre_x) + abs($sy - $centre_y)}]
  set group [group_of $inst]
  if {![dict exists $group_distance $group] || $distance < [dict get $group_distance $group]} {
    dict set group_distance $group $distance
  }
}
set offered [lrange [lmap pair [lsort -real -index 1 [lmap {g d} $group_distance {list $g $d}]] {lindex $pair 0}] \
  0 [expr {$eco_groups - 1}]]
puts [format "eco: groups offered, nearest the slave's cells at (%.2f, %.2f): %s" [microns $centre_x] \
  [microns $centre_y] $offered]
dict for {kind insts} $spares {
  dict set spares $kind [lmap inst $insts {expr {[group_of $inst] in $offered ? $inst : [continue]}}]
}
set used [dict create]
set nets [dict create]
foreach {name gate} $gates {
  set function [lindex $gate 0]
  set points [dict get $anchors $name]
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set best ""
  set rank 0
  foreach form [dict get $forms $function] {
    lassign $form kind pins
    foreach inst [dict get $spares $kind] {
      if {[dict exists $used [$inst getName]]} continue
      lassign [iterm_place [signal_pin $inst]] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y) + $rank * $form_penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $pins] }
    }
    incr rank
  }
  if {$best eq ""} { error "eco: no free spare for $name ($function)" }
  lassign $best cost inst pins
  dict set used [$inst getName] $name
  dict set nets $name [odb::dbNet_create $block eco_$name]
  set gate_inst($name) $inst
  set gate_pins($name) $pins
  set gate_inputs($name) [lrange $gate 1 end]
}

# CONNECTIONS
# The global router keeps its routes and takes up the changed nets at the end, on the change's layers.
set_routing_layers -signal $eco_min_layer-$eco_max_layer
global_route -start_incremental

# Every pin connection cut or made is printed, so that the log holds the change list.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
# Spare gates and tie nets are dont-touch for the flow's repairs. The change lifts it while it connects
# them and puts it back afterwards.
set untouchable [dict create]
set cut [dict create]
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  touch $net
  if {$old ne "NULL"} { dict set ::cut [$old getName] 1 }
  set inst [$iterm getInst]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set ::untouchable $object 1
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    puts "eco: cut  [iterm_name $iterm] from [$old getName]"
  }
  $iterm connect $net
  puts "eco: made [iterm_name $iterm] to [$net getName]"
}
foreach {name gate} $gates {
  set inst $gate_inst($name)
  set group [group_of $inst]
  puts [format "eco: gate %-10s %-6s on %s at (%.2f, %.2f)" $name [lindex $gate 0] [$inst getName] \
    {*}[lmap v [iterm_place [signal_pin $inst]] {microns $v}]]
  foreach {pin input} $gate_pins($name) {
    if {$input eq "HIGH" || $input eq "LOW"} {
      set net [tie_net $group [string tolower $input]]
    } else {
      set source [lindex $gate_inputs($name) $input]
      if {$source eq "HIGH" || $source eq "LOW"} {
        set net [tie_net $group [string tolower $source]]
      } elseif {[dict exists $nets $source]} {
        set net [dict get $nets $source]
      } else {
        set net $source
      }
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} { reconnect $iterm $net }
  }
  reconnect [signal_pin $inst] [dict get $nets $name]
}

# The base refusal logic sees a word at address 0, with the new refusal in haddr[0]'s place.
proc nearest_group {iterm} {
  lassign [iterm_place $iterm] x y
  set best ""
  foreach inst [dict get $::spares INVx1] {
    lassign [iterm_place [signal_pin $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [group_of $inst]] }
  }
  return [lindex $best 1]
}
foreach {net level} [list $size0 low $size1 high $size2 low $address1 low] {
  foreach iterm [net_sinks $net] {
    if {[dict exists $used [[$iterm getInst] getName]]} continue
    reconnect $iterm [tie_net [nearest_group $iterm] $level]
  }
}
foreach iterm [net_sinks $address0] {
  if {[dict exists $used [[$iterm getInst] getName]]} continue
  reconnect $iterm [dict get $nets refused]
}
foreach bit {8 9 10 11} {
  reconnect $data_buffer($bit) [dict get $nets data$bit]
}
dict for {object flag} $untouchable { $object setDoNotTouch 1 }
puts "eco: [dict size $used] spare gates used in groups [lsort -unique [lmap {n g} $used {group_of [$block findInst $n]}]]"

# ROUTING
# Only the nets that the change touched lose their wires and are routed again, on M2 and M3.
# The change's nets, and every net near them whose wire lies below V3, keep to M2 and M3, so that a
# neighbour that the router moves to make way stays below V3 too. Nets with wire on V3 or above are left
# as they are.
set region [odb::Rect]
set first 1
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$first} {
      set region [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set first 0
    } else {
      $region merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin [expr {5 * $dbu}]
set region [odb::Rect [expr {[$region xMin] - $margin}] [expr {[$region yMin] - $margin}] \
  [expr {[$region xMax] + $margin}] [expr {[$region yMax] + $margin}]]
set low_nets {}
set kept_upper {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" && ![dict exists $touched [$net getName]]} continue
  if {$wire ne "NULL" && ![[$wire getBBox] intersects $region]} continue
  if {[upper_wire $net]} {
    lappend kept_upper [$net getName]
  } else {
    lappend low_nets [$net getName]
  }
}
puts [format "eco: region (%.1f %.1f) to (%.1f %.1f) um, %d nets held to %s-%s, %d with wire above M3 left free" \
  [microns [$region xMin]] [microns [$region yMin]] [microns [$region xMax]] [microns [$region yMax]] \
  [llength $low_nets] $eco_min_layer $eco_max_layer [llength $kept_upper]]
set_net_routing -layers $eco_min_layer-$eco_max_layer [get_nets $low_nets]

# A base net that only gained sinks keeps its wires, and the router adds the branches to them.
set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $cut $name]} {
    odb::dbWire_destroy $wire
    lappend rerouted $name
  }
}
puts "eco: [dict size $touched] nets touched, [llength $rerouted] of them lose their wires: [lsort $rerouted]"
set overflow [routed_overflow -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt]
puts "eco: global route, $overflow gcell overflow"
if {$overflow > 0} { error "the ECO's global route left $overflow gcell overflow, see $out_dir/congestion_eco.rpt" }
file delete $out_dir/eco_drc.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_drc_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 -first_nets $kept_upper
set violations [routed_violations $out_dir/eco_drc.rpt]
set faults [check_wiring]
puts "eco: $violations router violations, $faults wiring faults"
if {$faults > 0} { error "$faults opens or dead ends in the wiring after the ECO route" }
if {$violations > 0} { error "$violations violations left after the ECO route, see $out_dir/eco_drc.rpt" }
global_connect
check_placement -verbose
write_db $out_dir/finish.odb

# HAND-OFF
write_def $out_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow > $out_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $out_dir/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner slow > $out_dir/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
set changed [concat [dict values $nets] [lmap {n t} $touched {set t}]]
set pins [get_pins -of_objects [get_nets [lsort -unique [lmap net $changed {$net getName}]]]]
report_checks -path_delay max -through $pins -format full_clock_expanded -corner slow > $out_dir/eco_setup.rpt
report_checks -path_delay min -through $pins -format full_clock_expanded -corner fast > $out_dir/eco_hold.rpt
foreach corner $timing_corners {
  puts [format "final: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
change_slacks after {func shift}
