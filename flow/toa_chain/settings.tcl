# SPEED GRADE
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1100}]

# FLOORPLAN
set utilization 0.52                 ;# standard-cell and macro area over the core
set macro_channel 8.0                ;# pin channel shared by a facing pair of macros
set pair_gap 1.296                   ;# between the backs of two pairs and at the core's sides
set macro_south_margin 1.08          ;# core edge to the macro row
set core_margin 1.08                 ;# die to core on every side
set row_height 0.27
set site_width 0.054
# OUTLINE_EXTRA_SITES widens the core by that many sites, to perturb the floorplan.
set outline_extra_sites [expr {[info exists ::env(OUTLINE_EXTRA_SITES)] ? $::env(OUTLINE_EXTRA_SITES) : 0}]
# The 1.2 GHz grade keeps the released core of 105.408 x 102.06 um, so that the top's floorplan stays as it is.
if {$grade eq 1200} {
  set fixed_core_height 102.06
}

# MACROS
set macro_master fakeram7_256x32
set macro_halo 1.0                   ;# no standard cells this close to a macro's back or ends

# PINS
set pin_layer M5                     ;# every pin is on the north edge
set clock_pin_fraction 0.5           ;# clk_core at the middle of the north edge, the same place in every copy
set stream_pin_span {0.02 0.46}      ;# cir_* on the west part, as fractions of the width
set spine_pin_span {0.54 0.98}       ;# commands, calibration, status and power on the east part
set pin_spacing 0.144                ;# least distance between pin centres, three M5 tracks

# TAPS
set tap_distance 25

# POWER
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7               ;# three straps over each SRAM, which draws its current through its M4 pins
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5

# SCAN
set scan_chains 4
set scan_max_flops 2000
set scan_enable_port scan_en
set synchronizer_first_stage {*first_stage*}   ;# a chain never ends on such a flop
set scan_band 5.4                    ;# height of the bands that a chain snakes through

# SPARE CELLS
set spare_radius 12.0                ;# from a group's site to the farthest point that it serves
set spare_row_width 3.24             ;# a group's cells fill rows this wide
set spare_groups 32
set spare_distance 15.0              ;# from any point of the rows to a spare of every kind

# PLACEMENT
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R
set signal_layers M2-M6
set clock_layers M4-M6
set max_utilization 70               ;# percent of the core that setup repair may fill

# CLOCK TREE
# The tree is built at the slow corner, to 60 ps of slew at the registers. Sign-off holds clock pins to
# 60 ps at the typical corner, where the same tree is faster.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 25                ;# port registers must arrive within 30 ps of their mean
set clock_cluster_size 24
set clock_cluster_diameter 18
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer_offset 1.5    ;# above the SRAM clock pins, at the head of the pin channel

# HOLD
set hold_corners {slow fast}
set hold_margin 10                   ;# flat timing at the top reads hold inside a partition a few ps worse

# ROUTING
set route_drc_iterations 64
set fill_cells {}                    ;# each threshold voltage has its own implant, so its own filler
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
