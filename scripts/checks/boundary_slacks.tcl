# SETTINGS
foreach name {KIT_DIR THREADS CORNER VIEWS SDC REFERENCE_SDC CONSTRAINTS_COPY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "boundary: $name is not set" }
}

# DESIGN
# Flat: both netlists, one partition extraction read under each copy's path. Views: the top's final
# database with the partition's abstract and timing view of the same corner, as the top's own timing
# reads it. Both count the port budgets from the same reference registers.
if {$::env(VIEWS)} {
  source flow/handoff/tables.tcl
  set ::env(LEVEL) toa_combiner
  source flow/handoff/session.tcl
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  set ::mode func
  if {$::env(REFERENCE_SDC) eq "own"} {
    read_sdc $::env(SDC)
  } else {
    read_sdc_at_reference $::env(SDC) $::env(REFERENCE_SDC) $::env(CONSTRAINTS_COPY)
  }
  read_spef $::env(TOP_SPEF)
} else {
  set ::env(MODE) func
  source flow/handoff/flat_design.tcl
}

# SLACKS
# The worst path through each partition pin, for setup and for hold.
set out [open $::env(OUT) w]
foreach index {0 1 2 3 4 5 6 7} {
  foreach pin [get_pins u_chain_$index/*] {
    set name [get_full_name $pin]
    if {[string match */clk_core $name]} continue
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} continue
      set path [lindex $paths 0]
      puts $out [format "%s %s %.1f %s %s" $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
puts "boundary: $::env(CORNER) [expr {$::env(VIEWS) ? {views} : {flat}}] slacks written to $::env(OUT)"
