source flow/common/stage.tcl
open_stage macros

# TAPS
# Rows are cut around the macros first. The pin channels between facing macros keep their rows, since
# hold buffers for the macro inputs go there, and tapcell gives those short rows taps of their own.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
require {$taps > 0} "no tap cell was placed"
puts "taps: $taps cells of $tap_cell"
save_stage taps
