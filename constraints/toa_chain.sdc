# Times in ps, capacitances in fF. The mode is func or shift, from SIGNOFF_MODE or the variable mode.
if {![info exists mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  } else {
    set mode func
  }
}
if {$mode ni {func shift}} {
  error "toa_chain.sdc: unknown mode '$mode'"
}

# SPEED GRADE
# The grade comes from the variable grade, which sign-off's configurations set, or else from GRADE in the
# environment. Setup uncertainty is the specification's 3% of the period, as its limits round it.
if {![info exists grade]} {
  set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1100}]
}
set grade_clock {1100 {909 27.3} 1200 {833 25}}
if {![dict exists $grade_clock $grade]} {
  error "toa_chain.sdc: unknown grade '$grade'"
}

# CLOCK
if {$mode eq "func"} {
  lassign [dict get $grade_clock $grade] period setup_uncertainty
} else {
  set period 10000
  set setup_uncertainty 300
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# MODE
# Test pins are static in each mode, so their paths are timed with these values only.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays and checks get the wider derate. Its setup and hold
# checks are positive, so 1.10 at both sides is the pessimistic direction: the hold check takes the early
# factor and the setup check the late one.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every pin but the stream meets a top register at the spine over up to about 250 um of top wiring.
# Its clock to output of about 60 ps and 100 ps of repeated wire at SS give 160 ps, and 250 ps leaves
# the top room for its own repeaters. The impulse-response pins see the top's 360 ps budget plus the
# same wire from the south-edge ports, so cir_valid, cir_data and cir_ready get 460 ps. At 1.1 GHz the
# tall derivative's far rows take some 160 ps of repeated wire over 339 um from the south edge, and its
# estimator paths kept 2 ps, so cir_valid and cir_data get 560 ps in that grade (run r44).
# The scan outputs run up to about 420 um along the row channel to the top's west-edge ports, whose own
# budget is 450 ps, and flat timing of the top showed about 200 ps of repeated wire there, so they get 650 ps.
# In shift every pin gets the tester's 3 ns, since the scan path crosses the top on wires alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 250 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 250 [all_outputs]
  set_input_delay {*}$outside -max [expr {$grade eq 1100 ? 560 : 460}] [get_ports {cir_valid cir_data[*]}]
  set_output_delay {*}$outside -max 460 [get_ports cir_ready]
  set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
}
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
# At 1.2 GHz the scan inputs count on 60 ps of the top's wire from its west edge, in both modes. From 0 ps the
# partition padded them with up to 116 ps of hold buffers, on which the top's functional paths into the far
# column missed setup by up to 26 ps (run r25). The top repairs hold where its wire is shorter.
if {$grade eq 1200} {
  set_input_delay {*}$outside -min 60 [get_ports {scan_in[*]}]
}
