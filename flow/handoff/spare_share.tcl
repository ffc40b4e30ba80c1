source flow/handoff/session.tcl

# SPARE CELLS AGAINST THE LEVEL
# Cells, area and leakage of the spare cells and of every other placed cell but taps and fill, at the
# session's corner. Leakage is the same whatever the activity.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach group {spare other} {
  set count($group) 0
  set area($group) 0.0
  set cells($group) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  set group [expr {[string match spare_* [$inst getName]] ? "spare" : "other"}]
  incr count($group)
  set area($group) [expr {$area($group) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  lappend cells($group) [sta::db_to_sta_inst $inst]
}
if {$count(spare) == 0} {
  error "spare_share: no spare cell in $::env(DATABASE)"
}
foreach group {spare other} {
  set leakage($group) 0.0
  foreach cell $cells($group) {
    set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]}]
  }
}
set total_count [expr {$count(spare) + $count(other)}]
set total_area [expr {$area(spare) + $area(other)}]
set total_leakage [expr {$leakage(spare) + $leakage(other)}]
puts [format "spare_share: %s at %s, spares %d of %d cells (%.2f%%), %.1f of %.1f um2 (%.2f%%), leakage %.4f of %.4f mW (%.2f%%), macros and partitions not counted" \
  $level $corner $count(spare) $total_count [expr {100.0 * $count(spare) / $total_count}] $area(spare) $total_area \
  [expr {100.0 * $area(spare) / $total_area}] [expr {$leakage(spare) * 1e3}] [expr {$total_leakage * 1e3}] \
  [expr {100.0 * $leakage(spare) / $total_leakage}]]
