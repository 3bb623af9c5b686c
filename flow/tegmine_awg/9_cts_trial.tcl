source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 8_place
set_dont_use $dont_use_cells

# trial tree with the stock builder, SLVT buffers on the upper layers
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The channel's own insertion comes from its slow view, or from its budget while it has no tree.
proc channel_insertion {liberty budget} {
  set text [read [open $liberty]]
  set largest 0.0
  foreach {match values} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text] {
    set largest [expr {max($largest, $values)}]
  }
  if {$largest == 0.0} {
    return [list $budget budget]
  }
  return [list $largest view]
}
lassign [channel_insertion $::env(CHANNEL_LIB_SS) $cts_inside_budget] inside source

set report [open $build_dir/reports/cts_trial.txt w]
puts $report "core_clk insertion at SS, from the core_clk port"
puts $report [format "%-28s %10s %10s %10s %8s" channel to_pin inside total verdict]
set worst 0.0
foreach channel [channels] {
  set pin [get_pins "[$channel getName]/core_clk"]
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$arrival + $inside}]
  set verdict [expr {$arrival <= $cts_channel_budget && $total <= $cts_total_budget ? "met" : "missed"}]
  puts $report [format "%-28s %10.1f %10.1f %10.1f %8s" [string map {\\ {}} [$channel getName]] $arrival $inside $total $verdict]
  set worst [expr {max($worst, $arrival)}]
}
puts $report "channel insertion from the $source, budgets $cts_channel_budget ps to the pin and $cts_total_budget ps in all"
puts $report ""
close $report
report_clock_skew >> $build_dir/reports/cts_trial.txt
report_clock_skew
report_clock_latency
report_wns
report_tns
report_stage 9_cts_trial

save_stage 9_cts_trial
