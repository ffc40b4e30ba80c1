# INPUTS
set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set netlist $::env(NETLIST)
set chain_lef $::env(CHAIN_LEF)
set chain_lib $::env(CHAIN_LIB)
set chain_libs [dict create slow $chain_lib]
if {[info exists ::env(CHAIN_FAST_LIB)]} { dict set chain_libs fast $::env(CHAIN_FAST_LIB) }
set func_sdc constraints/toa_combiner_func.sdc
set shift_sdc constraints/toa_combiner_shift.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1100}]

# LIBRARIES
set vt_flavors {R L SL}
set corner_process {slow SS typical TT fast FF}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# FLOORPLAN
set shape [expr {[info exists ::env(TOP_SHAPE)] ? $::env(TOP_SHAPE) : "wide"}]   ;# wide, or tall for the derivative
set site asap7sc7p5t
set chain_master toa_chain
set west_margin 2.16                 ;# die edge to partitions, for the west pins
set east_margin 0.0
set south_margin 4.32                ;# rows for the buffers of the south pins
set north_margin 0.0
set row_channel 12.0                 ;# between the south and north rows, at most
set column_channel 6.0               ;# between columns 0 and 1, and 2 and 3
set spine_min_width 20.0
set spine_density 0.35               ;# share of the spine that the top's own cells would fill
# Both grades keep the released die of 482.868 x 224.640 um and its pins, so the spine keeps its width. Sized
# from the cell area, it moved by a site when a new partition view changed the top's synthesis.
set fixed_spine 38.448
set fixed_spine_density 0.36         ;# the most that the top's own cells may fill of the fixed spine
# SPINE_EXTRA_SITES widens the spine by that many sites (negative narrows it), to perturb the floorplan.
set spine_extra_sites [expr {[info exists ::env(SPINE_EXTRA_SITES)] ? $::env(SPINE_EXTRA_SITES) : 0}]
set partition_halo 1.0
set south_orient {R0 R0 MY MY}
set north_orient {MX MX R180 R180}

# PINS
set south_pin_layer M7
set south_pin_tracks 2               ;# M7 tracks between neighbouring pins
set west_pin_layer M6
set west_pin_tracks 2
set clock_pin_gap 4                  ;# free M6 tracks on each side of a clock pin
set pin_depth 0.6

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.288                   ;# narrow, so that the spine keeps its vertical tracks
set m7_spacing 0.48
set m7_pitch 4.32                    ;# the partitions draw their current through these straps
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.2
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 5.2
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch 0.114
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# BUMPS
set bump_step 25.0                   ;# neighbouring bumps alternate rails, so each rail repeats at twice this
set bump_pad 16.0
set bump_point_step 4.0
set sram_band 42.0                   ;# height of the SRAM row along each partition's far edge
set supply_volts 0.63

# SCAN
set scan_enable_port scan_en
set core_scan_chains {32 33 34}      ;# the partitions own chains 0 to 31
set fabric_scan_chains {35}
set scan_max_flops 2000
set scan_band 5.4
set scan_end_flop SDFHx1_ASAP7_75t_R  ;# ends each partition chain beside its scan_out pin
set synchronizer_first_stage {*first_stage*}

# SPARE CELLS
set spare_radius 20.0                ;# from a group's site to the farthest point that it serves
set spare_row_width 3.24             ;# a group's cells fill rows this wide
set spare_groups 50
set spare_distance 22.0              ;# from any point of the rows to a spare of every kind

# PLACEMENT
# The wide top's logic stands in its spine. At 1.1 GHz, densities of 0.55 to 0.65 left the spine's north end
# empty and filled the vertical layers of its south half, where the staging, committed and shadow copies of
# the calibration lie, to about 90%, and detailed routing or the ECO's reroutes there did not close (runs
# r47, r48). At 0.50, about the spine's mean fill, the logic spreads over the whole spine.
set place_density [expr {$grade eq 1100 && $shape eq "wide" ? 0.50 : 0.65}]
set place_clock_pins 0                ;# 1: time placement with the partitions' clock pins where the tree puts them
set place_pin_early -201.0            ;# partition clock pins against the registers' mean, released top (flow's extraction)
set place_pin_late -167.6
set stream_repeaters 0                ;# 1: repeaters in the channels on the buses to the far rows
set stream_repeater BUFx12f_ASAP7_75t_L
set result_register_rows 8            ;# rows above its pin in which a result port's register stands
set min_layer M2
set max_layer M7
set clock_min_layer M4
set setup_margin 0.0
set eco_setup_margin 20.0            ;# flat timing reads the paths through partition pins some 15 ps worse than the views
set eco_slew_rounds 3                ;# rounds of slew repair on the ECO's routed wires
# The ECO repairs slew to the limit itself: on the 1.2 GHz top sign-off reads each of the 41 pins over
# 200 ps 3 to 8% below the flow (run r48). A 5% margin on the 1.1 GHz top (run r47) took 41 pins in the
# spine's south half, whose reroutes did not close (run r48).
set eco_slew_options {}

# CLOCK TREE
# Built at the slow corner on M5 wires, to 60 ps of slew at the registers. Given BUFx4, the builder put it
# on the trunk's long wires at up to 70 ps a stage, and the tree came out about 80 ps longer.
set clock_wire_layer M5
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 18

# Trunks, taps and delay runs
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_step 125.0            ;# longest trunk wire between two of its buffers, in um
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_register_delay [lrepeat 5 BUFx8_ASAP7_75t_L]
set clock_fabric_delay [lrepeat 2 BUFx8_ASAP7_75t_L]
set clock_delay_buffers {BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Mean clock latency of the top's registers, which the clock tree stage aims at on placement estimates and
# the ECO stage on extracted wires. Sign-off's extraction reads some 30 ps less on clk_core and 15 ps less
# on clk_fabric, close to the insertion delay that the hand-off notes give (Clocks).
set clock_core_latency 428.0
set clock_fabric_latency 315.5

# Balance buffers
set clock_gate_balance_stages 3
set clock_balance_buffers {BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set clock_balance_stages 1
# At 1.2 GHz the partitions' registers sit 198 ps behind their clock pins, where one balance buffer fell up
# to 30 ps short (run r25), so their clock pins take two buffers in series. The grade's placement gives the
# fabric registers a tree some 20 ps longer, so their delay run is one stage shorter.
if {$grade eq 1200} {
  set clock_register_delay [lrepeat 7 BUFx8_ASAP7_75t_L]
  set clock_fabric_delay [list BUFx8_ASAP7_75t_L]
  set clock_core_latency 498.5
  set clock_balance_stages 2
}

# HOLD
# Sign-off reads hold inside the partitions a few ps worse when they are timed flat.
set hold_corners {slow fast}
set hold_margin 10
# With a margin at or over 0 the hold repair also pads ends that meet it narrowly. The ECO works on extracted
# routed wires, where the 10 ps margin covers the flow's difference from sign-off (2.0 ps, run r42), so on
# the 1.1 GHz wide top, whose spine has the least room to reroute (run r48), it repairs the ends under the
# margin alone.
set eco_hold_options [expr {$grade eq 1100 && $shape eq "wide" ? {-hold_missed_only} : {}}]
set scan_input_hold_margin 15.0      ;# hold slack kept at each partition scan input, by the top's delay cells
set scan_input_delay_cell BUFx2_ASAP7_75t_R
set scan_input_pad_rounds 4

# ROUTING
set route_drc_iterations 64
set route_overflow_limit 10          ;# tracks of global-route overflow left to detailed routing, at the partitions' edges
set fill_cells {}                    ;# each threshold voltage has its own implant, so its own filler
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# TALL DERIVATIVE
# TOP_SHAPE=tall stands the same partitions in two columns of four rows, the spine between the columns.
# Rows 0-1 and 2-3 face each other across a row channel, and rows 1 and 2 turn their SRAM edges to a
# narrow channel of their own, which holds the repeaters of the far rows' estimator buses and the clock
# trunk. Each row pair holds the two chains that the adder tree sums first, so that their power buses meet
# in one channel.
# The spine is the only way up the die for the top's own logic, whose widest cut holds some 2,500 nets. At
# its density width of 20 um the global route overflowed by some 126,000 gcell edges, and at the 32.6 um
# that the width bound leaves by 11,700 or more (run r38). At 40 um the logic gathers too densely for
# detailed routing, which left 15,347 violations. At 44 um the top closes now that the flow times on its own
# wires; before that, its ECO chased pessimistic paths and left 23 pins over the slew limit (run r44).
if {$shape eq "tall"} {
  unset fixed_spine
  set place_clock_pins 1
  set stream_repeaters 1
  set tall_rows {{0 2} {1 3} {4 6} {5 7}}                  ;# chains of each row from the south, west column first
  set tall_orient {{R0 MY} {MX R180} {R0 MY} {MX R180}}
  set tall_pin_order {{0 4 1 5} {2 6 3 7}}                ;# estimator buses under each column from the west
  set macro_channel 6.0                                   ;# between the SRAM edges of rows 1 and 2, at most
  set spine_min_width 44.0
  set row_channel 8.2                                     ;# the partitions' pins and their buffers need no more
  set spare_groups 56
}
