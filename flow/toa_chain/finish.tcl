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
read_spef $build/final.spef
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
