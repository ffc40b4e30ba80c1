# SWAP
# Every flop with a scan twin becomes that twin under its own name, with SE on the scan enable.
# The swap recreates the instance, because odb swaps masters only between cells of equal pins.
proc swap_scan_flops {scan_enable_port} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable_port has no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      if {[string match DFF* $base]} {
        error "scan: flop [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_$suffix]
    if {$twin eq "NULL"} {
      error "scan: no master [dict get $scan_twins $base]_$suffix"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  return $swapped
}

# STITCH
# Flops are split by x into as many columns as there are chains, each with about the same count. A chain
# runs south from its scan_in pin through the west half of its column, band by band in alternating
# directions, and back north through the east half to its scan_out pin.
proc scan_order {flops band top} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {int(floor(($top - $y) / $band))}]
    if {$x < $middle} {
      set leg 0
      set step $row
    } else {
      set leg 1
      set step [expr {100000 - $row}]
    }
    set along [expr {($step % 2) ? -$x : $x}]
    lappend keyed [list $leg $step $along $name]
  }
  return [lmap entry [lsort -index 2 -real [lsort -index 1 -integer [lsort -index 0 -integer $keyed]]] {lindex $entry 3}]
}

proc stitch_scan_chains {chains max_flops band avoid_last} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  set rising {}
  set falling {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set entry [list [$inst getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    if {[string match SDFL* $master_name]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  set count [expr {[llength $rising] + [llength $falling]}]
  if {$count > $chains * $max_flops} {
    error "scan: $count flops do not fit $chains chains of $max_flops"
  }

  # COLUMNS
  set rising [lsort -real -index 1 $rising]
  set falling [lsort -real -index 1 $falling]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part {}
    foreach group [list $rising $falling] {
      set from [expr {$chain * [llength $group] / $chains}]
      set to [expr {($chain + 1) * [llength $group] / $chains - 1}]
      lappend part [lrange $group $from $to]
    }
    # Falling-edge flops close the chain, so that each shift step passes a rising edge before a falling one.
    set order [concat [scan_order [lindex $part 0] $band $top] [scan_order [lindex $part 1] $band $top]]
    set last [lindex $order end]
    if {[string match $avoid_last $last]} {
      set index [lsearch -not -glob [lreverse $order] $avoid_last]
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set index [expr {[llength $order] - 1 - $index}]
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    connect_scan_chain $block $chain $order
    lappend lengths [llength $order]
  }
  return $lengths
}

proc connect_scan_chain {block chain order} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach name $order {
    set flop [$block findInst $name]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan: $name is already stitched"
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_$name"]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low; that constant and its buffers go, and the last flop drives the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}
