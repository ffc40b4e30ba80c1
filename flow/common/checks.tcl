# FLOW CHECKS
# Each check writes what it found to the report folder and stops the stage on the first failure.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set found [string trim [read $file]]
  close $file
  if {$found ne ""} {
    error "check: timing setup is not clean, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "check: macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      error "check: macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "check: macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [llength $boxes]
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open > 0} {
    error "check: $open supply pins are unconnected"
  }
}

# Cells reach the rails only once they are legal, so the grid is checked after detailed placement.
proc check_grid {} {
  check_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# VT MIX
proc vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr cells
    }
  }
  set words {}
  dict for {vt count} $counts {
    lappend words [format "%s %d (%.1f%%)" ${vt}VT $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  return "$cells cells, [join $words {, }]"
}

# ROUTER FIGURES
# The gates count what the router itself states for the run: the total of its final congestion table after
# a global route, and its violation count after a detailed route. A run that states neither fails.
proc congestion_total {text} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {[llength $totals] == 0} {
    error "check: the router stated no final congestion report"
  }
  return [lindex $totals end]
}

proc routed_overflow {args} {
  tee -variable text [list global_route -verbose {*}$args]
  return [congestion_total $text]
}

proc routed_violations {report} {
  if {[catch {detailed_route_num_drvs} count]} {
    error "check: the router gave no violation count ($count)"
  }
  if {![string is integer -strict $count]} {
    error "check: the router gave the violation count '$count'"
  }
  if {$count == 0 && [file exists $report]} {
    set file [open $report]
    set listed [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$listed > 0} {
      error "check: the router counts no violations but $report lists $listed"
    }
  }
  return $count
}
