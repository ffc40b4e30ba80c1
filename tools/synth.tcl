# ARGUMENTS
foreach word $argv {
  set split_at [string first = $word]
  if {$split_at < 1} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set arg([string range $word 0 $split_at-1]) [string range $word $split_at+1 end]
}
foreach key {top kit sources sdc out cells threads} {
  if {![info exists arg($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $arg(top)
set out $arg(out)
set kit $arg(kit)
file mkdir $out
source $arg(cells)

# LIBRARIES
# Slow corner, RVT and LVT only, since SLVT is left to timing repair. The macro views come last because
# the first library sets the units (ps, fF) and the SRAM's is in ns and pF.
set_thread_count $arg(threads)
set libraries {}
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend libraries $kit/lib/NLDM/fakeram7_256x32.lib
if {[info exists arg(libs)]} {
  lappend libraries {*}$arg(libs)
}
foreach library $libraries {
  read_liberty $library
}
read_lef $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/fakeram7_256x32.lef
set_dont_use $barred_cells

# DESIGN RULES
# Registers keep their names, polarity and count, so that the scan swap, the register record and the
# equivalence check all see the registers of the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
if {[info exists arg(resets)]} {
  set_reset_inputs $arg(resets)
}

# RTL
set blackboxes {}
if {[info exists arg(blackbox)]} {
  set blackboxes $arg(blackbox)
}
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$arg(sources)

# CONSTRAINTS
set mode func
read_sdc -read_dir /opt/signoff $arg(sdc)
set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# The reset synchronizers' test-mode select is drawn in kit cells and kept as drawn, since a select built
# from the RTL mux gave a gate in which the reset pin still reached the reset loads with test_mode low.
set reset_selects [get_cells -quiet -hierarchical {*.u_mode_inverter *.u_bypass_select}]
if {[llength $reset_selects] > 0} {
  set_dont_touch $reset_selects
}
puts "synthesis: [llength $reset_selects] reset select cells kept"

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v

# SUMMARY
set file [open $out/results.txt]
set results [read $file]
close $file
set summary {}
foreach key {cells registers area {worst slack}} {
  if {![regexp -line "^$key (\\S+)" $results -> value]} {
    error "synth.tcl: no '$key' in results.txt"
  }
  lappend summary "$key $value"
}
puts "synthesis: [join $summary {, }]"
