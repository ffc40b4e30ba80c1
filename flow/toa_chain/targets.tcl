source flow/common/stage.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "targets: FAIL $message"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
if {[[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel] > 6} {
  fail "signal layers $signal_layers reach above M6"
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization > $max_utilization / 100.0} {
  fail [format "placed utilization %.3f is over %d%%" $utilization $max_utilization]
}

# MACROS
# A row of facing pairs along the south edge: MY then R0, the R0 macro one channel east of its partner.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
foreach inst $macros index [lsort -integer [lrange {0 1 2 3 4 5 6 7} 0 [expr {[llength $macros] - 1}]]] {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro [$inst getName] is [$inst getOrient], not $expected"
  }
  if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > $macro_south_margin + 0.01} {
    fail "macro [$inst getName] is not on the south edge"
  }
  if {$index % 2} {
    set channel [um [expr {[[$inst getBBox] xMin] - [[$partner getBBox] xMax]}]]
    if {abs($channel - $macro_channel) > 0.1} {
      fail [format "pin channel of %.2f um beside [$inst getName]" $channel]
    }
  }
  set partner $inst
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      fail "cell [$inst getName] lies within $macro_halo um of macro [$macro getName]"
    }
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMax] != [$die yMax]} {
      fail "pin [$bterm getName] is not on the north edge"
    }
  }
}
set clock_x [um [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xCenter]]
if {abs($clock_x - [um [$die dx]] * $clock_pin_fraction) > 0.1} {
  fail [format "clk_core at x %.3f, not at %.3f" $clock_x [expr {[um [$die dx]] * $clock_pin_fraction}]]
}

# SCAN CHAINS
# Each chain is traced from its scan_in pin through the SI pins to its scan_out pin, across the
# buffers that repair put on the way.
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$length <= $scan_max_flops} {
    set next [next_in_chain $net 4]
    if {$next eq ""} {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]" 4]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0 || $length > $scan_max_flops} {
    fail "chain $chain holds $length flops"
  }
  if {[string match $synchronizer_first_stage $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  incr stitched $length
  puts "targets: chain $chain, $length flops, ends on $last"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$stitched != $flops} {
  fail "chains hold $stitched of $flops scan flops"
}

puts [format "targets: utilization %.3f, %d macros, %d flops in %d chains" $utilization [llength $macros] $flops $scan_chains]
if {[llength $failures] > 0} {
  error "targets: [llength $failures] failures"
}
