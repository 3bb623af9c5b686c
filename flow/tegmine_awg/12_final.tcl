source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_routing_stage 11_shift_hold

read_open_parasitics final $::env(CHANNEL_LEF)
read_constraints_again read_spef $build_dir/final.spef
report_corners 12_final
report_insertion $build_dir/reports/12_final.insertion.txt

write_verilog -remove_cells $physical_cells $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb
save_stage 12_final
