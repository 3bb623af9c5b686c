source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

# release 1.5's routed top with the changed channel's views at each corner
set block_libraries(TT) $::env(CHANNEL_LIB_TT)
define_corners ss tt ff
foreach {corner name} {ss SS tt TT ff FF} {
  foreach lib [concat $::env(LIBS_$name) $block_libraries($name)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
source $::env(SET_RC)
run_hook load
set ::clock_tree_built 1

# both modes as the constraints give them, on the release's parasitics, since no top wire changes
read_sdc -mode func $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
set_mode shift
foreach {corner name} {ss SS tt TT ff FF} {
  define_scene shift_$corner -mode shift -liberty [concat $::env(LIBS_$name) $block_libraries($name)]
}
read_sdc -mode shift constraints/tegmine_awg.shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

# the worst slack of a path group, from the end report
proc worst_to {ports delay scene} {
  with_output_to_variable text {report_checks -path_delay $delay -scene $scene -to $ports -format end}
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line all slack]} {
      return $slack
    }
  }
  error "no $delay path to $ports in scene $scene"
}

# every scene, and the DAC outputs apart
set report $build_dir/reports/13_eco.timing.txt
set summary $build_dir/reports/13_eco.modes.txt
set out [open $summary w]
set failing 0
set sign_ports {}
foreach port [get_ports dac_data*] {
  if {[regexp {\[([0-9]+)\]} [get_full_name $port] all bit] && $bit % 16 == 15} {
    lappend sign_ports $port
  }
}
foreach scene {ss tt ff shift_ss shift_tt shift_ff} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set dac_setup [worst_to [get_ports dac_*] max $scene]
  set dac_hold [worst_to [get_ports dac_*] min $scene]
  set sign_setup [worst_to $sign_ports max $scene]
  set sign_hold [worst_to $sign_ports min $scene]
  set line [format "%-9s setup %7.1f ps, hold %6.1f ps; DAC outputs setup %7.1f ps, hold %6.1f ps; sign bits setup %7.1f ps, hold %6.1f ps" \
    $scene $setup $hold $dac_setup $dac_hold $sign_setup $sign_hold]
  puts $line
  puts $out $line
  if {$setup < 0 || $hold < 0} {
    incr failing
  }
}
close $out
report_checks -path_delay max -scene ss -to [get_ports dac_*] -format full_clock_expanded > $report
report_checks -path_delay min -scene ff -to [get_ports dac_*] -format full_clock_expanded >> $report
report_checks -path_delay min -scene ff -to $sign_ports -format full_clock_expanded >> $report
report_checks -path_delay max -scene ss -group_path_count 5 >> $report
report_checks -path_delay min -scene ff -group_path_count 5 >> $report

# The top changes only where this timing fails. It has not failed, so no repair is written here, and a
# failure stops the stage.
if {$failing} {
  error "$failing scenes fail with the changed channel; the top needs a repair"
}

write_verilog -remove_cells $physical_cells $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb
