# STANDARD-CELL AREA
# Rows of one x extent that follow each other merge into a rectangle; {x0 y0 x1 y1} in database units.
proc row_rectangles {block} {
  set extents [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set rectangles {}
  dict for {extent spans} $extents {
    lassign $extent x0 x1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] y0 y1
    foreach span [lrange $spans 1 end] {
      lassign $span bottom top
      if {$bottom == $y1} {
        set y1 $top
        continue
      }
      lappend rectangles [list $x0 $y0 $x1 $y1]
      lassign $span y0 y1
    }
    lappend rectangles [list $x0 $y0 $x1 $y1]
  }
  return $rectangles
}

proc rectangle_area {rectangle} {
  lassign $rectangle x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# GROUP SITES
# Each rectangle is cut into the fewest equal tiles whose centre lies within the radius of every point of
# the tile, and a group goes to each tile's centre. Larger rectangles go first, and a tile whose points all
# lie within the radius of a group already chosen gets none.
proc covered {x y sites radius} {
  foreach site $sites {
    lassign $site sx sy
    if {hypot($x - $sx, $y - $sy) <= $radius} {
      return 1
    }
  }
  return 0
}

proc tile_covered {x0 y0 x1 y1 sites radius step} {
  for {set x $x0} {$x <= $x1 + $step / 2} {set x [expr {$x + $step}]} {
    for {set y $y0} {$y <= $y1 + $step / 2} {set y [expr {$y + $step}]} {
      if {![covered [expr {min($x, $x1)}] [expr {min($y, $y1)}] $sites $radius]} {
        return 0
      }
    }
  }
  return 1
}

proc spare_sites {rectangles radius min_width dbu} {
  set sites {}
  set step [expr {0.5 * $dbu}]
  set radius [expr {$radius * $dbu}]
  foreach rectangle [lsort -command {apply {{a b} {
      expr {[rectangle_area $b] > [rectangle_area $a] ? 1 : -1}}}} $rectangles] {
    lassign $rectangle x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    if {$width < $min_width * $dbu} {
      continue
    }
    set best {}
    for {set rows 1} {$rows == 1 || $height / (2.0 * $rows) >= $radius / 8} {incr rows} {
      set half_height [expr {$height / (2.0 * $rows)}]
      if {$half_height >= 0.95 * $radius} continue
      set columns [expr {int(ceil($width / (2.0 * sqrt($radius ** 2 - $half_height ** 2))))}]
      if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
        set best [list $rows $columns]
      }
    }
    lassign $best rows columns
    set tile_width [expr {$width / $columns}]
    set tile_height [expr {$height / $rows}]
    set chosen {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set tx0 [expr {$x0 + $column * $tile_width}]
        set ty0 [expr {$y0 + $row * $tile_height}]
        if {[tile_covered $tx0 $ty0 [expr {$tx0 + $tile_width}] [expr {$ty0 + $tile_height}] $sites $radius $step]} {
          continue
        }
        lappend chosen [list [expr {$tx0 + $tile_width / 2}] [expr {$ty0 + $tile_height / 2}]]
      }
    }
    lappend sites {*}$chosen
  }
  return $sites
}

# GROUP LAYOUT
# The group's cells fill rows of at most the given width, widest first, two sites apart, so that the
# placement padding of one site on each side holds. Result: a list of
# {master row x} with x in sites from the group's west edge, and the group's width in sites.
proc spare_layout {masters row_sites site} {
  set cells {}
  foreach master $masters {
    lappend cells [list $master [expr {int(round([$master getWidth] / double($site)))}]]
  }
  set cells [lsort -integer -decreasing -index 1 $cells]
  set fill {}
  set layout {}
  foreach cell $cells {
    lassign $cell master sites
    set row 0
    while {$row < [llength $fill] && [lindex $fill $row] + $sites > $row_sites} {
      incr row
    }
    if {$row == [llength $fill]} {
      lappend fill 0
    }
    lappend layout [list $master $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + $sites + 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$fill] - 2}]
  return [list $layout $width [llength $fill]]
}

# ROW OCCUPANCY
# Spans of placed cells in each row, keyed by the row's lower edge.
proc row_occupancy {block row_height} {
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  return $occupied
}

proc span_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# The row at height y that holds the whole span, or "".
proc row_holding {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# PLACEMENT AND TIES
# A group goes to the free place nearest its site, and every cell is fixed there. The flop takes the clock
# and the scan enable and waits for the chains; every other input is tied, and every output is left open.
proc insert_spare_cells {clock_port enable_port radius row_width} {
  global spare_group spare_vt spare_tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set masters [lmap base $spare_group {
    set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "spares: no master ${base}_ASAP7_75t_$spare_vt" }
    set master
  }]
  set widest [tcl::mathfunc::max {*}[lmap master $masters {$master getWidth}]]

  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set first [lindex [$block getRows] 0]
  set site [[$first getSite] getWidth]
  set row_height [[$first getSite] getHeight]
  lassign [spare_layout $masters [expr {int(round($row_width * $dbu / $site))}] $site] layout width group_rows
  set sites [spare_sites [row_rectangles $block] $radius [expr {$width * $site / double($dbu)}] $dbu]
  set occupied [row_occupancy $block $row_height]

  set offsets {}
  for {set dy -12} {$dy <= 12} {incr dy} {
    for {set dx -80} {$dx <= 80} {incr dx} {
      lappend offsets [list [expr {hypot($dx * $site, $dy * $row_height)}] $dx $dy]
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: $clock_port or $enable_port has no net"
  }
  set group 0
  foreach target $sites {
    lassign $target tx ty
    set base_y [expr {int(round(($ty - $group_rows * $row_height / 2.0) / $row_height)) * $row_height}]
    set base_x [expr {int(round($tx - $width * $site / 2.0))}]
    set found ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set y0 [expr {$base_y + $dy * $row_height}]
      set row [row_holding $rows $y0 $base_x [expr {$base_x + 1}]]
      if {$row eq ""} continue
      set origin [[$row getBBox] xMin]
      set x0 [expr {$origin + (($base_x - $origin) / $site + $dx) * $site}]
      set x1 [expr {$x0 + $width * $site}]
      set fits 1
      for {set k 0} {$k < $group_rows} {incr k} {
        set y [expr {$y0 + $k * $row_height}]
        if {[row_holding $rows $y $x0 $x1] eq "" || ![span_free $occupied $y [expr {$x0 - 2 * $site}] [expr {$x1 + 2 * $site}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set found [list $x0 $y0]
        break
      }
    }
    if {$found eq ""} {
      error "spares: no room for a group near [expr {$tx / $dbu}] [expr {$ty / $dbu}]"
    }
    lassign $found x0 y0
    set name [format spare_%03d $group]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set index 0
    set cells {}
    foreach entry $layout {
      lassign $entry master row x
      set y [expr {$y0 + $row * $row_height}]
      set inst [odb::dbInst_create $block $master [format %s_%02d_%s $name $index [regsub {_ASAP7_75t_.*} [$master getName] {}]]]
      $inst setOrient [[row_holding $rows $y $x0 [expr {$x0 + 1}]] getOrient]
      $inst setLocation [expr {$x0 + $x * $site}] $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list [expr {$x0 + $x * $site}] [expr {$x0 + $x * $site + [$master getWidth]}]]
      lappend cells $inst
      incr index
    }
    foreach inst $cells {
      set base [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
      set tie [expr {$base in $spare_tie_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$base eq "TIELOx1"} { $iterm connect $low }
          if {$base eq "TIEHIx1"} { $iterm connect $high }
          continue
        }
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI {}
          default { $iterm connect $tie }
        }
      }
      if {![string match SDF* $base]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr group
  }
  global_connect
  return $group
}
