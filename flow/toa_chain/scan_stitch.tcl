source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
open_stage global_place

set lengths [stitch_scan_chains $scan_chains $scan_max_flops $scan_band $synchronizer_first_stage]
puts "scan: chains of [join $lengths {, }] flops"

# CHECKS
check_constrained $build/reports/unconstrained.txt
puts "check: [check_macros] macros fixed, inside the core and apart"
check_supplies
save_stage scan_stitch
write_verilog -remove_cells [list $tap_cell] $build/scan_stitch.v

