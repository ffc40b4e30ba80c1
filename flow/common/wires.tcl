# TIMING ON THE STAGE'S OWN WIRES
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick on
# the tree and wires loaded when they are read, and a load set by a later read is timed wrongly until the
# wires are read again. So each new set of wires is read, then the constraints, then the wires again.
proc read_wires {wires} {
  switch -- $wires {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    default { read_spef $wires }
  }
}

proc time_on_wires {wires args} {
  read_wires $wires
  read_sdc {*}$args
  read_wires $wires
}

# PATH GROUPS
# Worst path of each group, at one corner, in the form of sign-off's reports.
proc report_groups {prefix corners} {
  foreach corner $corners {
    report_checks -path_delay max -group_path_count 1 -corner $corner -digits 4 > ${prefix}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 1 -corner $corner -digits 4 > ${prefix}_${corner}_hold.rpt
  }
}
