source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 4_taps

set swapped [swap_scan_flops $scan_flop_twins scan_en]
puts "scan: $swapped flops swapped for their scan twins"
global_connect

save_stage 5_scan_swap
