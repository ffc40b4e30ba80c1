source flow/handoff/flat_design.tcl
set level flat

# PARTITION PINS
set pins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    lappend pins $pin
  }
}
write_slack_table $::env(PIN_TABLE) pins $pins
puts [format "flat: %s %s, setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
