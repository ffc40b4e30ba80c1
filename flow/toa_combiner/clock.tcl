# CLOCK LATENCY AND BALANCE
# The timer chooses the cells of each clock's delay run to bring its registers' mean latency to the
# clock's target. Port budgets count from the mean clock arrival at all registers, so a clock gate's
# registers and each partition's registers are brought to the mean of the top's other registers by
# buffers ahead of the gate's or the partition's clock pin, each cell chosen from clock_balance_buffers.
# The clock tree stage puts them in on placement estimates, and the ECO stage chooses their cells again
# on the routed wires. The partitions give the mean latency of their registers beside their views.
proc chain_register_latency {} {
  set file [open [file rootname $::env(CHAIN_LIB)].latency]
  lassign [split [string trim [read $file]]] clock latency count
  close $file
  if {$clock ne "clk_core" || ![string is double -strict $latency]} {
    error "no mean register latency of clk_core beside $::env(CHAIN_LIB)"
  }
  return $latency
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc top_register_latency {} {
  global chain_master
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $chain_master || [get_property $cell is_macro] || [string match ICG* $master]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Arrival of the spare flops against the other registers of the top
proc report_spare_arrival {stage} {
  global chain_master
  set times [dict create spares {} registers {}]
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $chain_master || [get_property $cell is_macro] || [string match ICG* $master]} continue
    dict lappend times [expr {[string match spare_* [get_name $cell]] ? "spares" : "registers"}] [get_property $pin arrival_max_rise]
  }
  dict for {kind values} $times {
    if {![llength $values]} continue
    puts [format "%s: %s, %d clock pins from %.1f to %.1f ps" $stage $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# The first $count cells of the delay run whose names start with $prefix, or all of them
proc delay_run {prefix {count -1}} {
  set run {}
  while {[llength $run] != $count} {
    set inst [[ord::get_db_block] findInst $prefix[llength $run]]
    if {$inst eq "NULL"} break
    lappend run $inst
  }
  return $run
}

# Chooses each cell of the delay run in turn from clock_delay_buffers, so that the mean arrival at
# $sinks comes closest to $target. The script $estimate brings the parasitics up to date.
proc tune_delay_run {stage run sinks target estimate} {
  global clock_delay_buffers
  foreach inst $run {
    set best {}
    foreach cell $clock_delay_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      uplevel #0 $estimate
      set error [expr {[mean_arrival $sinks] - $target}]
      if {$best eq "" || abs($error) < abs([lindex $best 1])} { set best [list $cell $error] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  uplevel #0 $estimate
  puts [format "%s: delay run of %s, %d registers at %.1f ps for %.1f ps" $stage \
    [join [lmap inst $run {[$inst getMaster] getName}]] [llength $sinks] [mean_arrival $sinks] $target]
}

# Puts $least to $most buffers ahead of the clock pin $name, so that it comes $wanted ps later.
proc balance_clock_pin {name wanted least most prefix} {
  global clock_balance_buffers
  set block [ord::get_db_block]
  set before [pin_arrival $name]
  for {set stage 0} {$stage < $most} {incr stage} {
    if {$stage >= $least && $wanted < 10.0} break
    set buffer_name $prefix[expr {$stage ? "_$stage" : ""}]
    set buffer [insert_buffer -buffer_cell [lindex $clock_balance_buffers 0] -load_pins [get_pins $name] \
      -buffer_name $buffer_name -net_name $buffer_name]
    set inst [$block findInst [get_full_name $buffer]]
    # A stage that others must follow aims at its share of the delay.
    set aim [expr {$stage < $least ? $wanted / ($least - $stage) : $wanted}]
    set best {}
    foreach cell $clock_balance_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set added [expr {[pin_arrival $name] - $before}]
      if {$best eq "" || abs($added - $aim) < abs([lindex $best 1] - $aim)} { set best [list $cell $added] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "cts: %s wants %.1f ps, %s adds %.1f ps" $name $wanted {*}$best]
    estimate_parasitics -placement
    set before [pin_arrival $name]
    set wanted [expr {$wanted - [lindex $best 1]}]
  }
}

# Chooses the cells of the balance buffers ahead of the clock pin $name again, so that the delay still
# wanted, which the script $wanted gives, comes closest to 0.
proc rebalance_clock_pin {name wanted} {
  global clock_balance_buffers
  set buffers {}
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clock*balance_* [$driver getName]]} break
    lappend buffers $driver
    set iterm [$driver findITerm A]
  }
  if {![llength $buffers]} return
  set choices {{}}
  foreach buffer $buffers {
    set choices [concat {*}[lmap choice $choices {lmap cell $clock_balance_buffers {list {*}$choice $cell}}]]
  }
  set cells [lmap buffer $buffers {[$buffer getMaster] getName}]
  set first [uplevel #0 $wanted]
  set best {}
  foreach choice $choices {
    foreach buffer $buffers cell $choice { $buffer swapMaster [[ord::get_db] findMaster $cell] }
    set left [uplevel #0 $wanted]
    if {$best eq "" || abs($left) < abs([lindex $best 1])} { set best [list $choice $left] }
  }
  foreach buffer $buffers cell [lindex $best 0] { $buffer swapMaster [[ord::get_db] findMaster $cell] }
  puts [format "eco: %s wants %.1f ps with %s, %.1f ps with %s" $name $first [join $cells] [lindex $best 1] [join [lindex $best 0]]]
}

# Before the tree the clocks are ideal, and the timer puts a partition's clock pin its view's clock tree path
# ahead of the top's registers (151 ps early, 198 ps late at SS). The tree brings the pins elsewhere, so
# placement moves them to the arrival that the released top's tree gave them against the registers' mean.
proc view_clock_tree_path {kind} {
  set file [open $::env(CHAIN_LIB)]
  set text [read $file]
  close $file
  set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> delay]} {
    error "no ${kind}_clock_tree_path in $::env(CHAIN_LIB)"
  }
  return $delay
}

proc place_partition_clock_pins {} {
  global chain_master place_pin_early place_pin_late
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name == clk_core"]
  set early [expr {$place_pin_early + [view_clock_tree_path min]}]
  set late [expr {$place_pin_late + [view_clock_tree_path max]}]
  set_clock_latency -min $early $pins
  set_clock_latency -max $late $pins
  puts [format "place: %d partition clock pins at %.1f ps early and %.1f ps late, latency %.1f and %.1f ps over the view's" \
    [llength $pins] $place_pin_early $place_pin_late $early $late]
}
