source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
source flow/common/cells.tcl
source flow/common/spares.tcl
set_thread_count $threads
read_db $out_dir/power.odb

set groups [insert_spare_cells clk_core $scan_enable_port $spare_radius $spare_row_width]
puts "spares: $groups groups of [llength $spare_group] cells"
if {$groups != $spare_groups} {
  error "spares: $groups spare groups, the floorplan plans $spare_groups"
}
write_db $out_dir/spares.odb
write_def $out_dir/spares.def
