set planned 0.52
set tolerance 0.01

proc verdict {status text} {
  puts "utilization: $status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# FLOORPLAN
# A database from the flow, or a DEF read with the kit's abstracts.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : ""}]
if {$floorplan eq "" || ![file exists $floorplan]} {
  verdict FAIL "no floorplan '$floorplan' (FLOORPLAN)"
}
if {[file extension $floorplan] eq ".def"} {
  set kit $::env(KIT_DIR)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram7_256x32.lef
  read_def $floorplan
} else {
  read_db $floorplan
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict FAIL "$floorplan holds no block"
}

# STANDARD CELLS AND MACROS OVER THE CORE
set cell_area 0.0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr skipped
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
if {$core_area <= 0 || $cell_area <= 0} {
  verdict FAIL "empty core or no cells in $floorplan"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set text [format "partition %.3f at floorplan (planned %.2f, within %.2f): cells %.1f um2, macros %.1f um2, core %.1f um2, %d tap, fill or decap not counted" \
  $utilization $planned $tolerance [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] $skipped]
if {abs($utilization - $planned) <= $tolerance} {
  verdict PASS $text
}
verdict FAIL $text
