source flow/handoff/session.tcl

# SUPPLY PINS
# The chip's bumps land on the top straps of the grid, so these become the supply pins in place of the
# places where rails and straps meet the die's edge. The database itself is not saved.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer $::env(STRAP_LAYER)]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set terminal [$block findBTerm $supply]
  if {$net eq "NULL" || $terminal eq "NULL"} {
    error "abstract: no $supply net or terminal in $::env(DATABASE)"
  }
  foreach pin [$terminal getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "abstract: $supply has no strap on $::env(STRAP_LAYER)"
  }
  puts "abstract: $supply, $straps straps on $::env(STRAP_LAYER)"
}

# ABSTRACT
# Outline, edge pins, supply straps, and every layer in use blocked over the die.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
