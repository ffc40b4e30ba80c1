source flow/handoff/session.tcl
source flow/handoff/tables.tcl
set mode $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports

# CONSTRAINTS AND PARASITICS
# The port budgets ask for clock arrivals while the constraints are read, and a load set after the
# parasitics is timed wrongly until they are read again, so sign-off's extraction is read before and after.
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::mode $mode
read_sdc_at_reference $::env(SDC) $::env(REFERENCE_SDC) $::env(CONSTRAINTS_COPY)
read_spef $::env(SPEF)

# PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2 > $reports/hold.rpt

# CLOCKS
# Latency with and without the partition's own tree, as its timing view gives it; skew between the
# registers of this level, as sign-off counts it.
report_clock_latency -digits 2 > $reports/clock_latency.rpt
report_clock_latency -include_internal_latency -digits 2 >> $reports/clock_latency.rpt
report_clock_skew -setup -digits 2 > $reports/clock_skew.rpt
report_clock_skew -hold -digits 2 >> $reports/clock_skew.rpt

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -digits 2 > $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 >> $reports/electrical.rpt

puts [format "timing: %s %s %s, setup %.1f ps, hold %.1f ps" $level $mode $corner [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# TABLES FOR THE VIEW CHECKS
# Partition pins are compared with flat timing as they are timed. A harness around the top's own view
# shares no clock path with anything, so the port table leaves reconvergence credit out, which would
# otherwise differ from one register of a port to the next.
if {[info exists ::env(PIN_TABLE)]} {
  set pins {}
  foreach partition [get_cells -filter "ref_name == toa_chain" *] {
    foreach pin [get_pins -of_objects $partition] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  write_slack_table $::env(PIN_TABLE) pins $pins
}
if {[info exists ::env(PORT_TABLE)]} {
  set ::sta_crpr_enabled 0
  write_slack_table $::env(PORT_TABLE) ports [data_ports]
}
