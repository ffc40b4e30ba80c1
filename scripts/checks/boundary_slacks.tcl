# SETTINGS
foreach name {KIT_DIR CORNER VIEWS CHAIN_NETLIST CHAIN_SPEF CHAIN_LEF CHAIN_LIB TOP_NETLIST TOP_SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "boundary: $name is not set" }
}
set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
suppress_message STA 1140
suppress_message STA 1122
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram7_256x32.lef
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# DESIGN
# Flat: both netlists, one partition extraction read under each copy's path. Views: the top with the
# partition's abstract and timing view of the same corner.
if {$::env(VIEWS)} {
  read_lef $::env(CHAIN_LEF)
  read_liberty $::env(CHAIN_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design toa_combiner
} else {
  read_verilog $::env(CHAIN_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier toa_combiner
  foreach index {0 1 2 3 4 5 6 7} { read_spef -path u_chain_$index $::env(CHAIN_SPEF) }
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
set ::mode func
read_sdc $::env(SDC)

# SLACKS
# The worst path through each partition pin, for setup and for hold.
set out [open $::env(OUT) w]
foreach index {0 1 2 3 4 5 6 7} {
  foreach pin [get_pins u_chain_$index/*] {
    set name [get_full_name $pin]
    if {[string match */clk_core $name]} continue
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} continue
      set path [lindex $paths 0]
      puts $out [format "%s %s %.1f %s %s" $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
puts "boundary: $corner [expr {$::env(VIEWS) ? {views} : {flat}}] slacks written to $::env(OUT)"
