source flow/common/stage.tcl
open_stage floorplan

# MACRO ROW
# The eight SRAMs stand along the south edge, away from the pins. Sorted by name, the first four are
# segment 0 and go west, the last four segment 1 and go east. Each pair faces its pins into one channel:
# the west macro is mirrored (MY), which puts its pins on its east side, and the east one stays R0.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
require {[llength $macros] == 8} "expected 8 macros of $macro_master, found [llength $macros]"

set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set macro_y [expr {$core_bottom + $macro_south_margin}]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$core_left + $pair_gap + $pair * ($pair_width + $pair_gap)}]
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list $pair_left $macro_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$pair_left + $macro_width + $macro_channel}] $macro_y] -orientation R0
}

foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
save_stage macros
