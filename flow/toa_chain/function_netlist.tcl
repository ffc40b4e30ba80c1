source flow/common/stage.tcl
read_views
read_db $build/scan_stitch.odb

# The equivalence check compares function with scan held off, so this copy has no scan outputs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_cell] $build/equiv/scan_stitch_function.v
