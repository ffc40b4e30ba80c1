source flow/common/stage.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
open_stage eco $hold_corners

# FILL
# Every row is filled, so that the wells and implants run through; taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_grid
save_stage finish

# HAND-OFF
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
time_on_wires $build/final.spef $::env(SDC)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $build/reports/final_hold_fast.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner slow > $build/reports/final_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_clock_skew > $build/reports/final_skew.txt
foreach corner $hold_corners {
  puts [format "final: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_design_area
puts "final: [vt_mix]"

# PATH GROUPS BY MODE
# Shift replaces the functional constraints. Unlike OpenSTA, this timer passes the clock through a gate whose
# SE is held at 1, so scan_en stays held as in sign-off and the registers behind the gates are still timed.
report_groups $build/reports/groups_func $hold_corners
set ::mode shift
suppress_message STA 3451
time_on_wires $build/final.spef -mode shift $::env(SDC)
report_groups $build/reports/groups_shift $hold_corners
foreach corner $hold_corners {
  puts [format "final: shift %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
