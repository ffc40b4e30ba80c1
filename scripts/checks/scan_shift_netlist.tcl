foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)]} { error "scan_shift: environment variable $name is not set" }
}
source flow/common/cells.tcl
read_db $::env(DATABASE)
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
puts "scan_shift: netlist of $::env(DATABASE) written to $::env(NETLIST)"
