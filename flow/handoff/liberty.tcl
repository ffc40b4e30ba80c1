source flow/handoff/session.tcl

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count each port's driving cell, the clock port's too, into every arc from that port.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "liberty: no set_driving_cell line in $::env(SDC)"
}

# SCAN ENABLE IN SHIFT
# The shift view is written with a false path from scan_en in place of its case analysis. Held at 1, it let
# the model see through the scan flops of one chain in the AHB slave, and the model read the hold of
# ahb_hready 5 to 9 ps tighter than the top's own timing (run r37). The false path leaves scan_en without
# arcs in the view, as the case analysis did.
if {$::env(MODE) eq "shift"} {
  set held [lsearch -all -regexp $kept {^\s*set_case_analysis\s+(1|one)\s+\[get_ports scan_en\]\s*$}]
  if {[llength $held] != 1} {
    error "liberty: $::env(SDC) does not hold scan_en at 1 on one line"
  }
  lset kept $held {set_false_path -from [get_ports scan_en]}
}

set view_sdc $::env(VIEW_SDC)
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file

# TIMING VIEW
# One mode a session: the functional and the shift view are merged afterwards.
set ::clock_tree_built 1
set ::mode $::env(MODE)
read_spef $::env(SPEF)
read_sdc $view_sdc
read_spef $::env(SPEF)
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] -cell_name $level $::env(LIB)
puts [format "liberty: %s %s %s, setup %.1f ps, hold %.1f ps" $level $role $::mode [sta::worst_slack -max] \
  [sta::worst_slack -min]]
