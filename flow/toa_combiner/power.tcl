source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/floorplan.odb

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# Rails and M5 and M6 straps fill the spine, channels and margins. M7 straps and the M8 and M9 mesh
# span the whole die, over the partitions too. The V6 cuts are spread to the deck's via spacing,
# which the default arrays break.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION PINS
# The die grid's M7 straps cross every partition and take its M6 supply pins.
define_pdn_grid -name partition -macro -cells $chain_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/power.odb
