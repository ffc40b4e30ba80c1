# SLACK TABLES
# One row per object and side: the worst path's slack, its start and end, and the arrival that the
# comparison needs (at an input port the arrival at the port, elsewhere at the path's end). Times in ps.
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc data_ports {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

proc write_slack_table {file_name kind objects} {
  set file [open $file_name w]
  puts $file "# $::level $::mode $::corner $kind"
  foreach clock [all_clocks] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
    puts $file "# reference [get_name $clock] $pin"
  }
  puts $file [join {object direction side slack arrival startpoint endpoint} \t]
  foreach object $objects {
    set name [get_full_name $object]
    set direction [get_property $object direction]
    foreach side {max min} {
      if {$kind eq "ports"} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
      } else {
        set option -through
      }
      set path [worst_path $side $option $object]
      if {$path eq ""} continue
      if {$kind eq "ports" && $direction eq "input"} {
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
      } else {
        set arrival [get_property $path arrival]
      }
      puts $file [join [list $name $direction $side [format %.3f [get_property $path slack]] \
        [format %.3f $arrival] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $file
}
