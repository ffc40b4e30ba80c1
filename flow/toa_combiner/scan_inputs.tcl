# SCAN INPUTS OF THE PARTITIONS
# A partition scan input whose hold slack falls short of the margin gets delay cells ahead of its pin, one
# a round, on its own net. Only the short inputs are padded, since a delay that hold at FF needs is 1.5 to
# 2 times larger at SS and the same pins take functional paths too. $retime times the new cells' wires.
proc pad_partition_scan_inputs {stage margin retime} {
  global chain_master scan_input_delay_cell scan_input_pad_rounds
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name =~ scan_in*"]
  if {![llength $pins]} { error "$stage: no partition scan input found" }
  set added 0
  for {set round 0} {$round < $scan_input_pad_rounds} {incr round} {
    set short {}
    foreach pin $pins {
      if {[get_property $pin slack_min] < $margin} { lappend short $pin }
    }
    if {![llength $short]} break
    foreach pin $short {
      set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]_hold_$round
      insert_buffer -buffer_cell $scan_input_delay_cell -load_pins $pin -buffer_name $name -net_name $name
      incr added
    }
    detailed_placement
    uplevel #0 $retime
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  puts [format "%s: %d delay cells on partition scan inputs, worst hold %.1f ps for a margin of %.1f ps" \
    $stage $added $worst $margin]
}
