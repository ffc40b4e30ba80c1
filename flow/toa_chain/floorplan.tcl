source flow/common/stage.tcl

read_views
read_verilog $build/synth/$design.v
link_design $design
read_constraints

# AREA
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
require {$macro_area > 0} "no macro in the netlist"

# OUTLINE
# The width follows the macro row: four facing pairs, each two macros and their shared pin channel.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set core_width [snap [expr {4 * (2 * $macro_width + $macro_channel) + 5 * $pair_gap}] $site_width]
set core_width [expr {$core_width + $outline_extra_sites * $site_width}]
set core_height [snap [expr {($cell_area + $macro_area) / ($utilization * $core_width)}] [expr {2 * $row_height}]]
if {[info exists fixed_core_height]} {
  require {$core_height <= $fixed_core_height + 1e-6} "cells need a core of $core_height um, over the fixed $fixed_core_height um"
  set core_height $fixed_core_height
}
require {$core_height > $macro_height + $macro_south_margin + 10} "core of $core_height um is too low for the macro row"
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
require {abs($starting_utilization - $utilization) < 0.01} "starting utilization $starting_utilization is off target"

puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.3f" \
  $die_width $die_height $cell_area $macro_area $starting_utilization]
save_stage floorplan
