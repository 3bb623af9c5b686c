source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

# slow, typical and fast views, the channel's own at each
set block_libraries(TT) $::env(CHANNEL_LIB_TT)
define_corners ss tt ff
foreach {corner name} {ss SS tt TT ff FF} {
  foreach lib [concat $::env(LIBS_$name) $block_libraries($name)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/11_drt.odb
source $::env(SET_RC)
run_hook load
set_dont_use $::env(LAYOUT_DONT_USE)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_channel_outputs
set ::clock_tree_built 1

# The port budgets count from the top's own registers here and in sign-off, but from the registers of both
# levels in flat timing, where top-level inputs read up to 14 ps worse at FF. The margin covers that.
set shift_hold_margin 16

# Both modes are timed together, so the repair sees functional setup while it pads shift-mode hold. Each
# SDC finds its reference pins on the propagated tree of its own scenes, and is read on extracted wires.
read_open_parasitics 11_drt_open $::env(CHANNEL_LEF)
read_sdc -mode func $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
free_scan_enable
set_mode shift
foreach {corner name} {ss SS tt TT ff FF} {
  define_scene shift_$corner -mode shift -liberty [concat $::env(LIBS_$name) $block_libraries($name)]
}
read_sdc -mode shift constraints/tegmine_awg.shift.sdc
set_propagated_clock [all_clocks]

# In shift mode the flat reference register, taken from both levels, has read up to 21 ps before the top's own
# at FF, so the inputs are padded against a reference that much earlier than the constraints give.
set shift_inputs [get_ports {meas_* s_axil_* s_axis_* scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}[at_mean_arrival scan_clk] -min -[expr {21 - $shift_hold_margin}] $shift_inputs
read_spef $build_dir/11_drt_open.spef

proc report_modes {file label} {
  set out [open $file a]
  foreach scene {ss shift_ss shift_tt shift_ff tt ff} {
    with_output_to_variable failing {report_checks -path_delay min -scene $scene -format end -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1}
    set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints below 0" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [llength [regexp -all -inline -line {VIOLATED} $failing]]]
    puts $line
    puts $out $line
  }
  close $out
}

set mode_report $build_dir/reports/11_shift_hold.modes.txt
file delete $mode_report
report_modes $mode_report before
set setup_before [worst_slack -max -scene ss]

# Only the repair's own cells may move. Every other cell is locked while the new ones are legalized, and
# set back to placed afterwards.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin {*}$::env(HOLD_REPAIR_ARGS)

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "shift hold repair: [llength $changed] cells added or resized"

# fresh routes for every net that touches a new or resized cell
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A short between two nets that the routing stage left is routed again with them. The markers at the
# measurement pins are between a pin and the die's notch, and are left to the pending list.
set markers [open $build_dir/reports/11_drt.drc.rpt]
foreach {all first second} [regexp -all -inline -line {^\s*srcs: net:(\S+) net:(\S+)\s*$} [read $markers]] {
  foreach name [list $first $second] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  puts "shift hold repair: nets $first and $second routed again for the short between them"
}
close $markers
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/11_shift_hold.drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $build_dir/reports/11_shift_hold.drc.rpt

# both modes on the new wires
read_open_parasitics 11_shift_hold_open $::env(CHANNEL_LEF)
report_modes $mode_report after
set timing_report $build_dir/reports/11_shift_hold.timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay max -scene ss -group_path_count 5 -format full_clock_expanded >> $timing_report
report_design_area >> $timing_report

# The repair is kept only if functional hold holds at every corner and functional setup at SS holds or loses
# under a picosecond. This timer reads the OA222 chains of the condition select about 10% slower than
# sign-off's, so its setup on the condition path to the channels can lie below 0 where sign-off's does not.
set setup [worst_slack -max -scene ss]
if {$setup < 0 && $setup < $setup_before - 1.0} {
  error [format "shift hold repair refused: functional setup at SS falls from %.1f to %.1f ps" $setup_before $setup]
}
foreach scene {ss tt ff} {
  if {[worst_slack -min -scene $scene] < 0} {
    error [format "shift hold repair refused: functional hold at %s falls to %.1f ps" $scene \
      [worst_slack -min -scene $scene]]
  }
}

save_stage 11_shift_hold
