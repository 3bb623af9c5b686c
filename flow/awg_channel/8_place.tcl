source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

load_stage 7_scan_stitch

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair leaves nets under case analysis alone, so scan_en is freed while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name input_scan_en -net_name scan_en_tree
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

detailed_placement
improve_placement

# setup against ideal clocks, so that the tree starts from a placement that meets
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_place.electrical.txt

write_def $build_dir/placed.def
save_stage 8_place
