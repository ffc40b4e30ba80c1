proc verdict {status text} {
  puts "flat_timing: $status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# INPUTS
# Each level's final netlist and parasitics, and the mode's constraints.
set missing {}
foreach name {KIT_DIR MODE CHAIN_NETLIST CHAIN_SPEF TOP_NETLIST TOP_SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  verdict FAIL "not set: [join $missing {, }]"
}
set mode $::env(MODE)
foreach name {CHAIN_NETLIST CHAIN_SPEF TOP_NETLIST TOP_SPEF SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    lappend missing $::env($name)
  }
}
if {[llength $missing] > 0} {
  verdict FAIL "$mode: missing [join $missing {, }]"
}
set kit $::env(KIT_DIR)

# LIBRARIES
# The SRAM has one typical view, read again under each corner.
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
suppress_message STA 1140
suppress_message STA 1122
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
dict for {corner process} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x32.lib
}

# DESIGN
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier toa_combiner
# The linker gives each copy of the partition a module of its own, named after the instance.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [string match toa_chain* [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}
if {[llength $partitions] != 8} {
  verdict FAIL "$mode: [llength $partitions] toa_chain instances in the linked top, not 8"
}

# PARASITICS
# One partition extraction serves every copy, read under that copy's path.
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(CHAIN_SPEF)
}
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::mode $mode
read_sdc $::env(SDC)

# SLACK
# Every path, then the paths through a partition's pins, at each corner and side.
set boundary [get_pins -of_objects $partitions]
set failures {}
set results {}
foreach corner [dict keys $corners] {
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_slack -$side -corner $corner]
    set crossing [find_timing_paths -through $boundary -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $crossing] == 0} {
      lappend failures "$label $corner: no path crosses a partition boundary"
      continue
    }
    set path [lindex $crossing 0]
    set crossing_slack [get_property $path slack]
    set text [format "%s %s %.1f ps, across %.1f ps (%s to %s)" $label $corner $worst $crossing_slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "flat_timing: $mode $text"
    lappend results [format "%s %s %.1f" $label $corner [expr {min($worst, $crossing_slack)}]]
    if {$worst < 0 || $crossing_slack < 0} {
      lappend failures $text
    }
  }
}
if {[llength $failures] > 0} {
  verdict FAIL "$mode: [join $failures {; }]"
}
verdict PASS "$mode: no negative slack in [join $results {, }] ps"
