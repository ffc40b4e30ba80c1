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
# The impulse-response pins go west, the rest east toward the spine (the copies east of the spine are
# mirrored, so there too these face it).
proc span {fractions} {
  global die_width
  lassign $fractions from to
  return [format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
set stream_pins {}
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core" || [string match scan_* $name]} {
    continue
  }
  if {[string match cir_* $name]} {
    lappend stream_pins $name
  } else {
    lappend spine_pins $name
  }
}
set_io_pin_constraint -pin_names $stream_pins -region [span $stream_pin_span]
set_io_pin_constraint -pin_names $spine_pins -region [span $spine_pin_span]
place_pins -ver_layers $pin_layer -hor_layers M4 -exclude left:* -exclude right:* -exclude bottom:*

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    require {[$box yMax] == [$die yMax]} "pin [$bterm getName] is not on the north edge"
  }
}
puts "pins: $signal_pins on the north edge, clk_core at x [format %.3f [expr {$die_width * $clock_pin_fraction}]]"
save_stage pins
