source flow/common/stage.tcl
source flow/common/checks.tcl
open_stage scan_stitch

# PORT BUFFERS
# Every input that switches meets a buffer before its logic, so the top sees one known load per pin.
set_routing_layers -signal $signal_layers -clock $clock_layers
buffer_ports -inputs -buffer_cell $port_buffer

# The top carries the scan outputs some 400 um to its west edge within the func output budget, so every
# output leaves the partition through a strong buffer at its pin.
buffer_ports -outputs -buffer_cell $output_buffer

# REPAIR
# The scan enable reaches every flop; repair_design builds its buffer tree with the other long nets.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair may take SLVT cells; their share of all levels is held to 28% by the Vt count.
estimate_parasitics -placement
repair_timing -setup -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
check_grid

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed_electrical.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "placed: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_design_area
puts "placed: [vt_mix]"

save_stage detail_place
write_def $build/placed.def
