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
