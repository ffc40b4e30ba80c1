source flow/toa_combiner/settings.tcl
set timing_corners [list $::env(PORT_CORNER)]
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/finish.odb
set ::clock_tree_built 1
source $rc_script
suppress_message STA 3451
suppress_message STA 1556
set mode $::env(PORT_MODE)
time_on_wires $::env(PORT_SPEF) [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

# PORT GROUPS
# Worst setup and hold of every path that starts or ends at a group's ports. The partitions' scan inputs
# are also reported as endpoints of their own.
proc worst {side args} {
  global out_dir
  set file $out_dir/port_groups.tmp
  report_checks -path_delay $side {*}$args -group_path_count 1 -format end > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set groups [list \
  "estimator inputs" [list -from [get_ports {cir*_valid cir*_data[*]}]] \
  "estimator ready" [list -to [get_ports {cir*_ready}]] \
  "result outputs" [list -to [get_ports {res_valid res_data[*]}]] \
  "result ready" [list -from [get_ports res_ready]] \
  "AHB inputs" [list -from [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]] \
  "AHB outputs" [list -to [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]] \
  "scan inputs" [list -from [get_ports {scan_in[*]}]] \
  "partition scan inputs" [list -to [get_pins -of_objects [get_cells -filter "ref_name == $chain_master"] -filter "name =~ scan_in*"]] \
  "scan outputs" [list -to [get_ports {scan_out[*]}]]]
foreach {name selection} $groups {
  puts [format "ports: %s %s %s, setup %s ps, hold %s ps" $mode $::env(PORT_CORNER) $name \
    [worst max {*}$selection] [worst min {*}$selection]]
}
file delete $out_dir/port_groups.tmp
