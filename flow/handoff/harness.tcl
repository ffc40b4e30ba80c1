source flow/handoff/tables.tcl
set level harness
set mode $::env(MODE)
set role $::env(CORNER)
set corner [dict get {slow SS typical TT fast FF} $role]
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's buffers at this corner drive the ports as in the level's own timing.
set buffers [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]]
if {[llength $buffers] == 0} {
  error "harness: no RVT buffer library at $corner under $kit"
}
read_liberty [lindex $buffers 0]
# Outputs tied to a constant have no arc in the view. A port that lost its arcs otherwise shows in the
# comparison as a row of the level's own timing that the harness lacks.
suppress_message STA 9716
read_liberty $::env(LIB)

# DESIGN AND CONSTRAINTS
read_verilog $::env(HARNESS)
link_design $::env(TOP)_harness
set ::clock_tree_built 1
set ::mode $mode
read_sdc $::env(SDC)

# PORT TABLE
set ::sta_crpr_enabled 0
write_slack_table $::env(PORT_TABLE) ports [data_ports]
puts [format "harness: %s view at %s in %s, setup %.1f ps, hold %.1f ps" $::env(TOP) $corner $mode [sta::worst_slack -max] \
  [sta::worst_slack -min]]
