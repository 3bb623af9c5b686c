source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

# The constraints are not read here, since the swap replaces the registers that they name.
read_timing_libraries SS
read_liberty $::env(CHANNEL_LIB_SS)
read_db $build_dir/4_taps.odb

set swapped [swap_scan_flops $scan_flop_twins scan_en]
puts "scan: $swapped flops swapped for their scan twins"
global_connect

save_stage 5_scan_swap
