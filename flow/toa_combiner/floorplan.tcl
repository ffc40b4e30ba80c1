source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads

read_verilog $netlist
link_design toa_combiner
read_sdc $func_sdc
source $rc_script

# PARTITIONS
set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $chain_master} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "no chain index in [$inst getName]" }
    lappend chains [list $index [$inst getName]]
  }
}
set chains [lsort -integer -index 0 $chains]
if {[lmap entry $chains {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "expected chain instances 0 to 7 of $chain_master, found: $chains"
}
set master [[$block findInst [lindex $chains 0 1]] getMaster]
set dbu [$block getDbUnitsPerMicron]
set chain_width [expr {double([$master getWidth]) / $dbu}]
set chain_height [expr {double([$master getHeight]) / $dbu}]

# PIN GROUPS
proc bus_bits {port_names} {
  set bits {}
  foreach name $port_names {
    set found [get_ports -quiet $name]
    if {![llength $found]} { error "no port $name" }
    lappend bits {*}[lsort -dictionary [lmap port $found {get_full_name $port}]]
  }
  return $bits
}
set shared_ports {res_valid res_data* res_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp}
set inset 1.0

# DIE
# Channels are rounded down to whole sites and rows, so a plain channel never exceeds its width.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
proc on_grid {value step} { expr {floor($value / $step + 1e-6) * $step} }
set own_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock]} {
    set own_area [expr {$own_area + double([$inst_master getWidth]) * [$inst_master getHeight] / $dbu / $dbu}]
  }
}
set row_gap [on_grid $row_channel $row_height]
set column_gap [on_grid $column_channel $site_width]
set west [on_grid $west_margin $site_width]
set east [on_grid $east_margin $site_width]
set south [on_grid $south_margin $row_height]
set north [on_grid $north_margin $row_height]
if {$shape eq "tall"} {
  set macro_gap [on_grid $macro_channel $row_height]
  set core_height [expr {4 * $chain_height + 2 * $row_gap + $macro_gap + $south + $north}]
} else {
  set core_height [expr {2 * $chain_height + $row_gap + $south + $north}]
}
set spine [expr {max($spine_min_width, $own_area / ($spine_density * $core_height))}]
# The result and AHB pins stand in one row under the spine, so it must also hold them.
set south_pitch [expr {$south_pin_tracks * [[[ord::get_db_tech] findLayer $south_pin_layer] getPitch] / double($dbu)}]
set shared_bits [bus_bits $shared_ports]
set pin_row [expr {[llength $shared_bits] * $south_pitch + 2 * $inset}]
if {$shape eq "tall"} { set spine [expr {max($spine, $pin_row)}] }
set spine [expr {[on_grid $spine $site_width] + $site_width}]
if {[info exists fixed_spine]} {
  set fixed_density [expr {$own_area / ($fixed_spine * $core_height)}]
  if {$fixed_density > $fixed_spine_density} {
    error "the top's cells fill [format %.3f $fixed_density] of the fixed spine of $fixed_spine um, over $fixed_spine_density"
  }
  set spine $fixed_spine
}
set spine [expr {$spine + $spine_extra_sites * $site_width}]
set column_x [list $west]
if {$shape eq "tall"} {
  lappend column_x [expr {[lindex $column_x 0] + $chain_width + $spine}]
  set row_y [list $south]
  foreach gap [list $row_gap $macro_gap $row_gap] {
    lappend row_y [expr {[lindex $row_y end] + $chain_height + $gap}]
  }
} else {
  lappend column_x [expr {[lindex $column_x 0] + $chain_width + $column_gap}]
  lappend column_x [expr {[lindex $column_x 1] + $chain_width + $spine}]
  lappend column_x [expr {[lindex $column_x 2] + $chain_width + $column_gap}]
}
set die_width [expr {[lindex $column_x end] + $chain_width + $east}]
set die_height $core_height
set south_y $south
set north_y [expr {$south + $chain_height + $row_gap}]
# The rows start one row above the die's south edge, so that the first rail and its vias lie inside the die.
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row_height $die_width $die_height" -site $site
source $tracks_script
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um, own cell area %.1f um2" \
  $die_width $die_height $chain_width $chain_height $spine $own_area]
puts [format "die: spine by density %.3f um, floor %.3f um, pin row of %d pins %.3f um" \
  [expr {$own_area / ($spine_density * $core_height)}] $spine_min_width [llength $shared_bits] $pin_row]

# PARTITION PLACEMENT
# Column c holds chain c in the south row and chain c + 4 in the north row, all pin edges facing the row channel.
if {$shape eq "tall"} {
  foreach chain_row $tall_rows orient_row $tall_orient y $row_y {
    foreach index $chain_row orient $orient_row x $column_x {
      set name [lindex [lsearch -inline -index 0 -integer $chains $index] 1]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      [$block findInst $name] setPlacementStatus FIRM
      puts [format "die: %s at %.3f %.3f %s" $name $x $y $orient]
    }
  }
} else {
  foreach entry $chains {
    lassign $entry index name
    set column [expr {$index % 4}]
    if {$index < 4} {
      place_macro -macro_name $name -location [list [lindex $column_x $column] $south_y] -orientation [lindex $south_orient $column]
    } else {
      place_macro -macro_name $name -location [list [lindex $column_x $column] $north_y] -orientation [lindex $north_orient $column]
    }
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# SOUTH PINS
# Groups run from the west as the estimator orders them: two chains over each column, result and AHB under the spine.
proc place_row {bits layer x_from x_to y tracks depth} {
  set pitch [expr {$tracks * [[[ord::get_db_tech] findLayer $layer] getPitch] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set span [expr {$x_to - $x_from}]
  if {[llength $bits] * $pitch > $span} { error "[llength $bits] pins do not fit $span um of $layer at $tracks tracks" }
  set step [expr {$span / [llength $bits]}]
  set x [expr {$x_from + $step / 2}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -pin_size [list 0.032 $depth] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
if {$shape eq "tall"} {
  foreach column {0 1} order $tall_pin_order {
    set x0 [expr {[lindex $column_x $column] + $inset}]
    set step [expr {($chain_width - 2 * $inset) / [llength $order]}]
    foreach chain $order {
      place_row [bus_bits [list cir${chain}_valid cir${chain}_data* cir${chain}_ready]] $south_pin_layer $x0 [expr {$x0 + $step}] 0 \
        $south_pin_tracks $pin_depth
      set x0 [expr {$x0 + $step}]
    }
  }
  set spine_column 0
} else {
  foreach column {0 1 2 3} {
    set x0 [expr {[lindex $column_x $column] + $inset}]
    set x1 [expr {[lindex $column_x $column] + $chain_width - $inset}]
    set middle [expr {($x0 + $x1) / 2}]
    foreach chain [list $column [expr {$column + 4}]] from [list $x0 $middle] to [list $middle $x1] {
      place_row [bus_bits [list cir${chain}_valid cir${chain}_data* cir${chain}_ready]] $south_pin_layer $from $to 0 $south_pin_tracks $pin_depth
    }
  }
  set spine_column 1
}
set spine_x0 [expr {[lindex $column_x $spine_column] + $chain_width + $inset}]
set spine_x1 [expr {[lindex $column_x [expr {$spine_column + 1}]] - $inset}]
place_row $shared_bits $south_pin_layer $spine_x0 $spine_x1 0 $south_pin_tracks $pin_depth

# WEST PINS
# The clocks enter at the middle of the row channel with free tracks beside them, the other pins around them.
set west_pitch [expr {$west_pin_tracks * [[[ord::get_db_tech] findLayer $west_pin_layer] getPitch] / double($dbu)}]
# The tall die takes them at the middle of its height, in the channel between the SRAM edges.
if {$shape eq "tall"} {
  set channel_middle [expr {[lindex $row_y 1] + $chain_height + $macro_gap / 2}]
} else {
  set channel_middle [expr {$south_y + $chain_height + $row_gap / 2}]
}
set clock_step [expr {($clock_pin_gap + 1) * $west_pitch / $west_pin_tracks}]
set clock_y [expr {$channel_middle - $clock_step}]
foreach clock {clk_core clk_fabric} {
  place_pin -pin_name $clock -layer $west_pin_layer -location [list 0 $clock_y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  set clock_y [expr {$clock_y + 2 * $clock_step}]
}
set others [bus_bits {rst_core_n rst_fabric_n test_mode scan_en scan_in* scan_out*}]
set half [expr {[llength $others] / 2}]
set y [expr {$channel_middle - 2 * $clock_step}]
foreach bit [lrange $others 0 [expr {$half - 1}]] {
  place_pin -pin_name $bit -layer $west_pin_layer -location [list 0 $y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
set y [expr {$channel_middle + 2 * $clock_step}]
foreach bit [lrange $others $half end] {
  place_pin -pin_name $bit -layer $west_pin_layer -location [list 0 $y] -pin_size [list $pin_depth 0.032] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# SCAN FLOPS
source flow/common/cells.tcl
source flow/common/scan.tcl
set swapped [swap_scan_flops $scan_enable_port]
if {$swapped == 0} { error "no flop of the top was swapped to a scan flop" }
puts "scan: $swapped flops swapped to scan flops"

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

global_connect

write_db $out_dir/floorplan.odb
