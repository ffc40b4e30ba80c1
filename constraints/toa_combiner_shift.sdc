# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_fabric}]
}

# MODE
# Scan shift holds test mode and the shift enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and samples every port with 3 ns of the shift period, each port on its chain's clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

set core_inputs [get_ports {cir*_valid cir*_data[*] res_ready rst_core_n scan_en test_mode}]
set core_outputs [get_ports {cir*_ready res_valid res_data[*]}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 3000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 3000 $core_outputs

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n scan_in[35]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[35]}]
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs

# CROSSINGS
# Chains never mix domains, but capture still meets the snapshot handshake, whose clocks the tester
# runs unrelated. Bound each crossing to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The clocks are unrelated, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
