# the flat session of scripts/flat_timing.tcl at TT, then every hold endpoint of it
if {$::env(TIMING_CORNER) ne "TT"} {
  error "hold at TT run at $::env(TIMING_CORNER)"
}
source scripts/flat_timing.tcl

set result [open $::env(HOLD_RESULT) w]
puts $result [list run $::env(TIMING_MODE) TT]

# Hold, removal and clock gating checks all count, across every path group.
set endpoints [llength [sta::endpoints]]
set violating [sta::endpoint_violation_count min]
set worst [worst_slack -min]
puts $result [list endpoints $endpoints]
puts $result [list violating $violating]
puts $result [list worst $worst]

set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts $result [list path [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} > $::env(HOLD_REPORT)

puts $result "complete"
close $result
