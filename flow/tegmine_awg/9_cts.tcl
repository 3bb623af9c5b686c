source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_stage_corners 8_place
set_dont_use $dont_use_cells
keep_channel_outputs

# SLVT buffers; the builder counts each channel's own insertion from its view's clock tree path
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

set ::clock_tree_built 1
read_constraints_again estimate_parasitics -placement

# In shift mode scan_clk reaches the load registers through their own short tree, far ahead of the core
# registers that the chains and synchronizers pass data to, so that tree is delayed at its root to match.
# In functional mode load_clk is asynchronous to core_clk and its budgets follow its tree.
pad_clock_root load_clk core_clk $clock_pad_buffer $clock_pad_limit
global_connect
detailed_placement
read_constraints_again estimate_parasitics -placement
report_insertion $build_dir/reports/cts_insertion.txt

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_constraints_again estimate_parasitics -placement
report_corners 9_cts

# the registers of each functional clock, for the shift mode's balance in the next stage
set domains [open $build_dir/reports/clock_domains.txt w]
foreach clock {core_clk cfg_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    puts $domains "$clock [get_full_name $pin]"
  }
}
close $domains
report_insertion $build_dir/reports/cts_insertion.txt
save_stage 9_cts
