source flow/handoff/tables.tcl
set mode $::env(MODE)
set role $::env(CORNER)
set corner [dict get {slow SS typical TT fast FF} $role]
set_thread_count $::env(THREADS)

# REFERENCE
# Sign-off's reference registers are read first, so that constraints without them stop the session before
# the design is linked. REFERENCE_SDC=own lets the constraints pick their own, for the flow's estimate.
set own_reference [expr {$::env(REFERENCE_SDC) eq "own"}]
if {!$own_reference} {
  reference_registers $::env(REFERENCE_SDC)
}

# CELLS AND NETLISTS
# The partition's own views of the kit at this corner, then both final netlists linked into one design.
source flow/common/stage.tcl
read_views [list $role]
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier toa_combiner
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [string match toa_chain* [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}
if {[llength $partitions] != 8} {
  error "flat: [llength $partitions] partitions in the linked top, not 8"
}

# PARASITICS AND CONSTRAINTS
# Each level's extraction, the partition's under every copy's path, read before and after the constraints
# as in the levels' own runs.
proc read_parasitics {} {
  foreach partition $::partitions {
    read_spef -path [get_full_name $partition] $::env(CHAIN_SPEF)
  }
  read_spef $::env(TOP_SPEF)
}
read_parasitics
set ::clock_tree_built 1
set ::mode $mode
if {$own_reference} {
  read_sdc $::env(SDC)
} else {
  read_sdc_at_reference $::env(SDC) $::env(REFERENCE_SDC) $::env(CONSTRAINTS_COPY)
}
read_parasitics
