source flow/handoff/session.tcl

# NETLIST WITH SUPPLIES
# The same cells as the final netlist, taps and fill left out as there, with every supply pin connected.
set physical [list $tap_cell {*}$fill_cells]
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $level with supply connections, without [join $physical {, }]"
