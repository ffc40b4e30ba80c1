# SPEED GRADE
# The grade comes from the variable grade, which sign-off's configurations set, or else from GRADE in the
# environment. Setup uncertainty is the specification's 3% of the period, as its limits round it.
if {![info exists grade]} {
  set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1100}]
}
set grade_clock {1100 {909 27.3} 1200 {833 25}}
if {![dict exists $grade_clock $grade]} {
  error "toa_combiner_func.sdc: unknown grade '$grade'"
}
lassign [dict get $grade_clock $grade] core_period core_setup_uncertainty

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fabric}]
}

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has only a typical view, and is present only when the partitions are timed flat.
# A partition abstract written at one corner alone (CHAIN_VIEWS=typical) takes the same derate.
set typical_only [get_lib_cells -quiet {*/fakeram7_256x32}]
if {[info exists ::env(CHAIN_VIEWS)] && $::env(CHAIN_VIEWS) eq "typical"} {
  lappend typical_only {*}[get_lib_cells {*/toa_chain}]
}
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}
# The macro's setup and hold checks are positive and take 1.10 at both sides, the pessimistic direction. A
# partition's typical view already holds them so derated from the partition's own constraints.
set macro_checks [get_lib_cells -quiet {*/fakeram7_256x32}]
if {[llength $macro_checks]} {
  set_timing_derate -early 1.10 -cell_check $macro_checks
  set_timing_derate -late 1.10 -cell_check $macro_checks
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Impulse-response streams
set_input_delay {*}$core -min 0 [get_ports {cir*_valid cir*_data[*]}]
set_input_delay {*}$core -max 360 [get_ports {cir*_valid cir*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports cir*_ready]
set_output_delay {*}$core -max 360 [get_ports cir*_ready]

# Result port
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_input_delay {*}$core -max 450 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs

# Scan and test pins, by the domain of each chain
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max 360 $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -max 360 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[35]}]

# RESETS
# The reset pins are asynchronous and reach only the first stage of their two-flop synchronizers here.
# Bound the wire to that stage to one core period, so a reset edge is seen at most one cycle late.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# A reset edge has no hold relation to either clock, the synchronizer resolves it.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CROSSINGS
# The snapshot handshake crosses both ways through two-flop synchronizers, and the committed set
# is held stable from acknowledge to the end of the request. Bound every crossing to one core period
# so the qualified data settles before the synchronized acknowledge is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
