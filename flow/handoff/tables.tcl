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

# CONSTRAINTS AT SIGN-OFF'S REFERENCE
# The port budgets count from the register nearest the mean clock arrival, which each session would pick
# again from its own view of the design: flat timing then takes a partition register. The budgets are
# counted instead from the register that sign-off's run of the level took, as its effective constraints
# name it, so that every reading holds the ports to the same clock arrival.
proc reference_registers {reference_sdc} {
  if {![file isfile $reference_sdc]} {
    error "tables: no effective constraints $reference_sdc"
  }
  set file [open $reference_sdc]
  set effective [read $file]
  close $file
  set ::reference_pins {}
  foreach {line clock pin} [regexp -all -inline -line \
      {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
    if {[dict exists $::reference_pins $clock] && [dict get $::reference_pins $clock] ne $pin} {
      error "tables: $reference_sdc names two reference registers of $clock"
    }
    dict set ::reference_pins $clock $pin
  }
  if {![dict size $::reference_pins]} {
    error "tables: $reference_sdc names no reference register"
  }
  return $::reference_pins
}

proc read_sdc_at_reference {sdc reference_sdc copy} {
  reference_registers $reference_sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
  if {![llength $calls]} {
    error "tables: $sdc counts no budget from the mean clock arrival"
  }
  foreach {call clock} $calls {
    if {![dict exists $::reference_pins $clock]} {
      error "tables: $reference_sdc names no reference register of $clock"
    }
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {[dict get $::reference_pins $clock]}\]\]"] $text]
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_sdc $copy
}

# A port's name has no hierarchy, a pin's has.
proc port_to_port {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [expr {[string first / $start] < 0 && [string first / $end] < 0}]
}

# A port's row holds its worst path to or from a register or a partition, and a path from an input port
# straight to an output port gets a row of its own. Which of the two kinds is worst at a port depends on
# the clock arrival that the port budgets count from, which a harness and the level's own timing differ in.
proc worst_register_path {side option port} {
  set path [worst_path $side $option $port]
  if {$path eq "" || ![port_to_port $path]} {
    return $path
  }
  set worst {}
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000 \
                  -unique_paths_to_endpoint] {
    if {![port_to_port $path] && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

proc write_row {file name direction side path arrival} {
  puts $file [join [list $name $direction $side [format %.3f [get_property $path slack]] [format %.3f $arrival] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}

proc write_slack_table {file_name kind objects} {
  set file [open $file_name w]
  puts $file "# $::level $::mode $::corner $kind"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin none
    if {[info exists ::reference_pins] && [dict exists $::reference_pins $name]} {
      set pin [dict get $::reference_pins $name]
    }
    puts $file "# reference $name $pin"
  }
  puts $file [join {object direction side slack arrival startpoint endpoint} \t]
  foreach object $objects {
    set name [get_full_name $object]
    set direction [get_property $object direction]
    foreach side {max min} {
      if {$kind eq "ports"} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set path [worst_register_path $side $option $object]
      } else {
        set path [worst_path $side -through $object]
      }
      if {$path eq ""} continue
      if {$kind eq "ports" && $direction eq "input"} {
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
      } else {
        set arrival [get_property $path arrival]
      }
      write_row $file $name $direction $side $path $arrival
    }
  }

  # PORT TO PORT
  # Both ends of such a path count from the same clock arrival, so its row holds its delay from the one
  # port to the other.
  if {$kind eq "ports"} {
    set inputs {}
    set outputs {}
    foreach port $objects {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    foreach side {max min} {
      set worst {}
      if {[llength $inputs] && [llength $outputs]} {
        foreach path [find_timing_paths -from $inputs -to $outputs -path_delay $side -group_path_count 10000] {
          set name "[get_full_name [get_property $path startpoint]]->[get_full_name [get_property $path endpoint]]"
          if {![dict exists $worst $name] || [get_property $path slack] < [get_property [dict get $worst $name] slack]} {
            dict set worst $name $path
          }
        }
      }
      dict for {name path} $worst {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        write_row $file $name through $side $path [expr {[get_property $path arrival] - $start}]
      }
    }
  }
  close $file
}
