source flow/common/stage.tcl
open_stage power

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# CLOCK
# The top runs clk_core along the row channel and meets every copy's clock pin at the same x.
place_pin -pin_name clk_core -layer $pin_layer -location [list [expr {$die_width * $clock_pin_fraction}] $die_top] \
  -force_to_die_boundary

# SCAN
# Chain k starts and ends over the k-th quarter of the partition, where its flops are gathered.
set quarter [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {($chain + 0.5) * $quarter}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [expr {$middle - 1.0}] $die_top] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list [expr {$middle + 1.0}] $die_top] \
    -force_to_die_boundary
}

# STREAM AND SPINE
# Each group is spread evenly over its span in the order below, west to east, on the free M5 tracks. The
# stream goes west. The spine pins go east toward the spine (the copies east of it are mirrored, so there
# too they face it), with the power bus nearest to it and the static test pins farthest away.
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridX]
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
      lappend taken [[$bpin getBBox] xCenter]
    }
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread_pins {names fractions} {
  global block dbu die_width die_top pin_layer tracks taken pin_spacing
  lassign $fractions from to
  set start [expr {$from * $die_width * $dbu}]
  set step [expr {($to - $from) * $die_width * $dbu / [llength $names]}]
  set index 0
  foreach name $names {
    require {[$block findBTerm $name] ne "NULL"} "no port $name"
    set wanted [expr {$start + ($index + 0.5) * $step}]
    set best ""
    foreach x $tracks {
      set free 1
      foreach other $taken {
        if {abs($x - $other) < $pin_spacing * $dbu} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
        set best $x
      }
    }
    require {$best ne ""} "no free track for $name"
    lappend taken $best
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$best / double($dbu)}] $die_top] \
      -force_to_die_boundary
    incr index
  }
}

set stream_pins [list cir_valid {*}[bits cir_data 64] cir_ready]
set spine_pins [list test_mode scan_en rst_core_n cal_we {*}[bits cal_addr 3] {*}[bits cal_data 16] \
  cmd_valid {*}[bits cmd_tap 10] buf_release buf_start buf_full {*}[bits pwr_data 33]]
spread_pins $stream_pins $stream_pin_span
spread_pins $spine_pins $spine_pin_span

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  require {[llength [$bterm getBPins]] > 0} "pin [$bterm getName] is not placed"
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    require {[$box yMax] == [$die yMax]} "pin [$bterm getName] is not on the north edge"
  }
}
puts "pins: $signal_pins on the north edge, clk_core at x [format %.3f [expr {$die_width * $clock_pin_fraction}]]"
save_stage pins
