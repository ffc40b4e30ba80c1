source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage pins

set swapped [swap_scan_flops $scan_enable_port]
require {$swapped > 0} "no flop was swapped to a scan flop"
puts "scan: $swapped flops swapped to scan flops"
save_stage scan_swap
