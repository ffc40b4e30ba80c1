source flow/toa_combiner/settings.tcl
# The route stage reads both corners, and their slacks set the order in which its global route takes the
# nets. The hold stage's database is routed again with the same views to give the same route.
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
set_thread_count $threads

# STAGE
# CONGESTION_STAGE=route reads the global route that the route stage kept in its database. Where detailed
# routing failed there is no such database, and CONGESTION_STAGE=hold routes the hold stage's database
# again as the route stage does, with overflow accepted.
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "route"}]
if {$stage ni {route hold}} { error "CONGESTION_STAGE is route or hold, not '$stage'" }
set table_file [expr {[info exists ::env(CONGESTION_TABLE)] ? $::env(CONGESTION_TABLE) : "$out_dir/congestion_$stage.txt"}]
set table_dir [file dirname $table_file]
file mkdir $table_dir

read_db $out_dir/$stage.odb
source $rc_script
set_dont_use $dont_use
source $::env(ROUTE_SETTINGS)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# GLOBAL ROUTE OF THE HOLD STAGE
if {$stage eq "hold"} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  global_route -allow_congestion -verbose -congestion_report_file $table_dir/congestion_hold_overflow.rpt
}

# GLOBAL ROUTE OF THE ROUTE STAGE
# The detailed router writes its own track use into the gcell grid, so the grid of route.odb no longer
# holds the global route. The global routes themselves are kept on the nets. The drawn wires are dropped in
# memory, where the global router would count them as blockages, and an incremental session with no edits
# counts the kept routes into the grid again. The routes are compared before and after, and the database is
# never written.
if {$stage eq "route"} {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} { incr guided }
  }
  if {$guided == 0} { error "$out_dir/route.odb holds no global route" }
  set kept_routes $table_dir/route_segments_kept.txt
  set counted_routes $table_dir/route_segments_counted.txt
  write_global_route_segments $kept_routes

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -start_incremental
  global_route -end_incremental -verbose -congestion_report_file $table_dir/congestion_route_overflow.rpt
  write_global_route_segments $counted_routes

  set kept [open $kept_routes]
  set counted [open $counted_routes]
  set same [expr {[read $kept] eq [read $counted]}]
  close $kept
  close $counted
  if {!$same} { error "the incremental session changed the kept global routes, see $kept_routes and $counted_routes" }
  file delete $kept_routes $counted_routes
  puts "congestion: $guided nets with global routes, counted unchanged"
}

# GCELL GRID
# Capacity is the tracks that cross a gcell on a layer. Usage counts the tracks that blockages take as
# well as the routes, so a gcell over a partition is full on the layers that the partition keeps.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "no gcell grid after the global route" }
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

set tech [ord::get_db_tech]
set layers {}
for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level <= [[$tech findLayer $max_layer] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# TABLE
set table [open $table_file w]
puts $table "stage $stage [file normalize $out_dir/$stage.odb]"
puts $table [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
puts $table "grid $columns $rows"
foreach layer $layers {
  puts $table "layer [$layer getName] [string tolower [$layer getDirection]]"
}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  puts $table [format "partition %s %.3f %.3f %.3f %.3f" [$instance getName] [expr {[$box xMin] / $units}] \
    [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set header {column row x_min y_min x_max y_max}
foreach layer $layers {
  lappend header [$layer getName]_usage [$layer getName]_capacity
}
puts $table [join $header " "]

set usage_total [dict create]
set capacity_total [dict create]
set over_total [dict create]
for {set row 0} {$row < $rows} {incr row} {
  set y_min [expr {[lindex $grid_y $row] / $units}]
  set y_max [expr {[lindex $grid_y [expr {$row + 1}]] / $units}]
  for {set column 0} {$column < $columns} {incr column} {
    set line [format "%d %d %.3f %.3f %.3f %.3f" $column $row [expr {[lindex $grid_x $column] / $units}] $y_min \
      [expr {[lindex $grid_x [expr {$column + 1}]] / $units}] $y_max]
    foreach layer $layers {
      set name [$layer getName]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      append line " $usage $capacity"
      dict incr usage_total $name $usage
      dict incr capacity_total $name $capacity
      dict incr over_total $name [expr {$usage > $capacity}]
    }
    puts $table $line
  }
}
close $table

foreach layer $layers {
  set name [$layer getName]
  puts [format "congestion: %s %s, usage %d of %d tracks (%.1f%%), %d gcells over capacity" $name \
    [string tolower [$layer getDirection]] [dict get $usage_total $name] [dict get $capacity_total $name] \
    [expr {100.0 * [dict get $usage_total $name] / max(1, [dict get $capacity_total $name])}] [dict get $over_total $name]]
}
puts "congestion: $columns x $rows gcells of the $stage stage's global route in $table_file"
