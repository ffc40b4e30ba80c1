# FLOORPLAN
set utilization 0.52                 ;# standard-cell and macro area over the core
set macro_channel 8.0                ;# pin channel shared by a facing pair of macros
set pair_gap 1.296                   ;# between the backs of two pairs and at the core's sides
set macro_south_margin 1.08          ;# core edge to the macro row
set core_margin 1.08                 ;# die to core on every side
set row_height 0.27
set site_width 0.054

# MACROS
set macro_master fakeram7_256x32
set macro_halo 1.0                   ;# no standard cells this close to a macro's back or ends

# PINS
set pin_layer M5                     ;# every pin is on the north edge
set clock_pin_fraction 0.5           ;# clk_core at the middle of the north edge, the same place in every copy
set stream_pin_span {0.02 0.46}      ;# cir_* on the west part, as fractions of the width
set spine_pin_span {0.54 0.98}       ;# commands, calibration, status and power on the east part

# TAPS
set tap_distance 25

# POWER
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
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

# PLACEMENT
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6
set max_utilization 70               ;# percent of the core that setup repair may fill
