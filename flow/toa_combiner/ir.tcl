source flow/toa_combiner/settings.tcl
source flow/toa_combiner/views.tcl
set_thread_count $threads
read_db $out_dir/detail_place.odb
read_sdc $func_sdc
source $rc_script

# The kit gives M8 and M9 no resistance, which stops the analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# PARTITION LOAD
# Each partition draws the power that its own sign-off run gives, its SRAMs at sign-off's macro figure
# included. That run must be of this analysis' corner and supply, or the two levels' drops would not add.
set corner [dict get $corner_process [lindex $timing_corners 0]]
set file [open $::env(CHAIN_SIGNOFF_REPORT)]
set text [read $file]
close $file
foreach figure {power_mw macro_power_mw ir_drop_pct ir_drop_mv} {
  if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $text -> partition($figure)]} {
    error "no $figure figure in $::env(CHAIN_SIGNOFF_REPORT)"
  }
}
if {![regexp {mW on the run [^"]*, corner ([A-Za-z0-9_]+)"} $text -> partition_corner]} {
  error "no power corner in $::env(CHAIN_SIGNOFF_REPORT)"
}
if {$partition_corner ne $corner} {
  error "the partition's sign-off power is at $partition_corner, this analysis at $corner"
}
set partition_supply [expr {$partition(ir_drop_mv) / $partition(ir_drop_pct) / 10.0}]
if {abs($partition_supply - $supply_volts) > 0.005} {
  error [format "the partition's drop is a share of %.3f V, this analysis of %.3f V" $partition_supply $supply_volts]
}
set partition_power_w [expr {$partition(power_mw) / 1000.0}]
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $chain_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power_w
    incr partitions
  }
}
if {$partitions != 8} { error "$partitions partitions found, not 8" }

# STATIC DROP
set report [open $out_dir/ir.rpt w]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv
  set worst 0.0
  set pins 0
  set csv [open $out_dir/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $csv
  if {$pins == 0} { error "no pin voltages of $net_name in $out_dir/$net_name.voltage.csv" }
  puts $report [format "%s worst static drop %.2f mV, %.2f %% of %.2f V at %s" $net_name [expr {$worst * 1000}] \
    [expr {100 * $worst / $supply_volts}] $supply_volts $corner]
}
puts $report [format "partition load %.2f mW each at %s, SRAMs %.2f mW of it, from %s" $partition(power_mw) $corner \
  $partition(macro_power_mw) $::env(CHAIN_SIGNOFF_REPORT)]
close $report
