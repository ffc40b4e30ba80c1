source flow/common/stage.tcl
source flow/common/spares.tcl
open_stage scan_swap

set groups [insert_spare_cells clk_core $scan_enable_port $spare_radius $spare_row_width]
puts "spares: $groups groups of [llength $spare_group] cells"
require {$groups == $spare_groups} "$groups spare groups, the floorplan plans $spare_groups"
save_stage spares
write_def $build/spares.def
