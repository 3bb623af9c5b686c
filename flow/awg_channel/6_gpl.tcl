source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

load_stage 5_scan_swap

global_placement -timing_driven -density $place_density
report_stage 6_gpl

save_stage 6_gpl
