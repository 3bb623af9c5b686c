source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

load_routing_stage 10_grt
read_guides $build_dir/10_grt.guide

detailed_route -output_drc $build_dir/reports/11_drt.drc.rpt -droute_end_iter 64 -verbose 1
run_hook route_finish

# timing on the extracted wires, repaired with fresh routes until it holds
read_constraints_again extract
run_hook routed_repair

filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/reports/11_drt.drc.rpt

read_constraints_again extract
report_corners 11_drt
save_stage 11_drt
