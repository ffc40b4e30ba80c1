# ESTIMATOR PATHS
# The worst setup path through each estimator port's group, with the row of the partition that it reaches.
proc report_stream_paths {stage} {
  global chain_master
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  foreach chain {0 1 2 3 4 5 6 7} {
    set partition [$block findInst u_chain_$chain]
    set row [expr {[[$partition getBBox] yMin] > $middle ? "far" : "near"}]
    foreach ports [list cir${chain}_valid cir${chain}_data* cir${chain}_ready] {
      set path [lindex [find_timing_paths -through [get_ports $ports] -path_delay max -group_path_count 1] 0]
      if {$path eq ""} { error "$stage: no timed path through $ports" }
      puts [format "%s: %-4s row, %-15s %7.1f ps to %s" $stage $row $ports [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
