proc verdict {status text} {
  puts "flat_timing: $status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# INPUTS
# Both final netlists, each level's extraction at one corner, the mode's constraints and the effective
# constraints of sign-off's run of the top, which name the reference registers of the port budgets.
set missing {}
foreach name {KIT_DIR BUILD_DIR DESIGN SETTINGS THREADS MODE CORNER CHAIN_NETLIST CHAIN_SPEF TOP_NETLIST TOP_SPEF SDC \
              REFERENCE_SDC CONSTRAINTS_COPY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  verdict FAIL "not set: [join $missing {, }]"
}
set label "$::env(MODE) $::env(CORNER)"
set inputs {CHAIN_NETLIST CHAIN_SPEF TOP_NETLIST TOP_SPEF SDC}
if {$::env(REFERENCE_SDC) ne "own"} {
  lappend inputs REFERENCE_SDC
}
foreach name $inputs {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    lappend missing $::env($name)
  }
}
if {[llength $missing] > 0} {
  verdict FAIL "$label: missing [join $missing {, }]"
}

# FLAT DESIGN
if {[catch {source flow/handoff/flat_design.tcl} message]} {
  verdict FAIL "$label: $message"
}
set label "$mode $corner"
if {$own_reference} {
  set reading "flow estimate, the constraints' own reference registers"
} else {
  set reading "reference [join [lmap {clock pin} $::reference_pins {string cat $clock { } $pin}] {, }]"
}
puts "flat_timing: $label extraction $::env(CHAIN_SPEF) and $::env(TOP_SPEF), $reading"

# SLACK
# Every path, then the paths through a partition's pins, at each side.
set boundary [get_pins -of_objects $partitions]
set failures {}
set results {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack -$side]
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $crossing] == 0} {
    lappend failures "$check: no path crosses a partition boundary"
    continue
  }
  set path [lindex $crossing 0]
  set crossing_slack [get_property $path slack]
  set text [format "%s %.1f ps, across %.1f ps (%s to %s)" $check $worst $crossing_slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "flat_timing: $label $text"
  lappend results [format "%s %+.1f ps" $check $worst]
  if {$worst < 0 || $crossing_slack < 0} {
    lappend failures $text
  }
}
if {[llength $failures] > 0} {
  verdict FAIL "$label: [join $failures {; }]"
}
verdict PASS "$label: [join $results {, }], no negative slack"
