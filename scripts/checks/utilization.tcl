set planned 0.52
set tolerance 0.01
set spare_budget 0.53                ;# with the spare cells counted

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

# SPARE CELLS
# The spare stage's DEF lists them; their masters come from the floorplan's libraries.
set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : ""}]
if {$spares eq "" || ![file exists $spares]} {
  verdict FAIL "no spare stage DEF '$spares' (SPARES)"
}
set file [open $spares]
set text [read $file]
close $file
set spare_area 0.0
set spare_count 0
foreach {line name master_name} [regexp -all -inline -line {^\s*- (spare_\S+) (\S+) \+ (?:FIXED|PLACED)} $text] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    verdict FAIL "spare $name has an unknown master $master_name"
  }
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
  incr spare_count
}
if {$spare_count == 0} {
  verdict FAIL "no placed spare cell in $spares"
}
set with_spares [expr {$utilization + $spare_area / $core_area}]

set text [format "partition %.3f at floorplan (planned %.2f, within %.2f), %.3f with %d spare cells (at most %.2f): cells %.1f um2, spares %.1f um2, macros %.1f um2, core %.1f um2, %d tap, fill or decap not counted" \
  $utilization $planned $tolerance $with_spares $spare_count $spare_budget [expr {$cell_area / $dbu2}] [expr {$spare_area / $dbu2}] \
  [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] $skipped]
if {abs($utilization - $planned) <= $tolerance && $with_spares <= $spare_budget} {
  verdict PASS $text
}
verdict FAIL $text
