source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/awg_channel/settings.tcl

load_stage 6_gpl

set chains [stitch_scan_chains $scan_chains scan_in scan_out $lockup_latch]
write_scan_chains $build_dir/reports/scan_chains.txt $chains scan_in scan_out
set lengths [lmap names $chains { llength $names }]
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
global_connect

save_stage 7_scan_stitch
