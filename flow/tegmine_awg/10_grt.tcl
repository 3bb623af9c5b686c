source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_routing_stage 9_scan_leg
set_dont_use $dont_use_cells
keep_channel_outputs

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/10_grt.congestion.rpt

# repair on the global routes, then route again what moved
read_constraints_again estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/10_grt.congestion.rpt

read_constraints_again estimate_parasitics -global_routing
report_corners 10_grt
write_guides $build_dir/10_grt.guide
save_stage 10_grt
