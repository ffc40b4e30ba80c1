source flow/toa_combiner/settings.tcl
set timing_corners $hold_corners
source flow/toa_combiner/views.tcl
source flow/common/checks.tcl
source flow/common/cells.tcl
set_thread_count $threads
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script

# FILL
# Every row is filled, so that the wells and implants run through; taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_grid
write_db $out_dir/finish.odb

# HAND-OFF
write_def $out_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
time_on_wires $out_dir/final.spef $func_sdc
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow > $out_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $out_dir/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner slow > $out_dir/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
report_clock_skew -include_internal_latency > $out_dir/final_skew.rpt
foreach corner $timing_corners {
  puts [format "final: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_design_area
puts "final: [vt_mix]"

# PATH GROUPS BY MODE
# Shift replaces the functional constraints. Unlike OpenSTA, this timer passes the clock through a gate whose
# SE is held at 1, so scan_en stays held as in sign-off and the registers behind the gates are still timed.
report_groups $out_dir/groups_func $timing_corners
suppress_message STA 3451
suppress_message STA 1556
time_on_wires $out_dir/final.spef -mode shift $shift_sdc
report_groups $out_dir/groups_shift $timing_corners
foreach corner $timing_corners {
  puts [format "final: shift %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
