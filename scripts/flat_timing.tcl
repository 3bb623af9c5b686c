set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set result [open $::env(TIMING_RESULT) w]
puts $result [list run $mode $corner]

# libraries and both netlists
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(CHANNEL_NETLIST)

# The channel must link as a module of its own netlist, never as a black box or a Liberty macro.
if {![link_design -no_black_boxes $::env(TOP_LEVEL)]} {
  error "$::env(TOP_LEVEL) does not link from the two netlists"
}
set channels [get_cells -filter "ref_name == $::env(CHANNEL_LEVEL)" *]
if {[llength $channels] == 0} {
  error "no instance of $::env(CHANNEL_LEVEL) in $::env(TOP_LEVEL)"
}
foreach channel $channels {
  if {[get_property $channel is_hierarchical] != 1} {
    error "[get_full_name $channel] is not linked as a module"
  }
}

# parasitics, the channel's SPEF once for each copy
read_spef $::env(TOP_SPEF)
foreach channel $channels {
  read_spef -path [get_full_name $channel] $::env(CHANNEL_SPEF)
}

# A driver without a load (an open half-adder carry, an unused SRAM bit) has no entry in the SPEF and is
# not counted. The net of an unconnected pin comes back as NULL, which the timer cannot be given.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0 || $net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
    continue
  }
  lappend unannotated $name
}
puts "unannotated loaded nets: [llength $unannotated] [lrange $unannotated 0 9]"
puts $result [list unannotated [llength $unannotated] [lrange $unannotated 0 9]]

# A warning from read_sdc on the flat netlist means a command that matches nothing, so each one is kept.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $::env(TIMING_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^(Warning|Error)\M|^\[(WARNING|ERROR)} $line]} {
    puts $result [list sdc $line]
  }
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Gating, recovery and removal checks are turned on as sign-off does, so the report never rests on the
# timer's own defaults.
set ::sta_gated_clock_checks_enabled 1
set ::sta_recovery_removal_checks_enabled 1

# The SRAM views are typical only. The channel's own SDC derates them by 10%, and the top's SDC cannot see
# them, so the same derate is set here.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams] > 0} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Worst and total slack of each path group. The groups exist only after a first search, and each search
# frees the paths of the one before, so a slack is read before the next.
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  find_timing_paths -path_delay $delay -group_path_count 1
  set groups 0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $result [list group $check $group $worst_slack $total [llength $failing]]
    incr groups
  }
  if {$groups == 0} {
    error "no $check paths in mode $mode"
  }
}

# worst slack by level, from every endpoint
set prefixes [lmap channel $channels { string cat [get_full_name $channel] / }]
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set level $::env(TOP_LEVEL)
    foreach prefix $prefixes {
      if {[string first $prefix $endpoint] == 0} {
        set level $::env(CHANNEL_LEVEL)
        break
      }
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $endpoint]
    }
  }
  dict for {level figures} $worst {
    puts $result [list level $check $level {*}$figures]
  }
}

# worst paths across the channel boundary
set boundary [get_pins -of_objects $channels]
set report $::env(TIMING_REPORT)
file delete $report
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack]
  foreach path [lrange $paths 0 9] {
    puts $result [list crossing $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} >> $report
}

# Clock latency at every edge-triggered register, by domain: the time from the clock's own edge to the
# register's clock pin, midway between early and late for skew, late for insertion. Registers that drive
# a clock (the divider) are sources, not sinks, and are left out. The SRAMs are clocked early on purpose, by
# a buffer each, to give their inputs hold, so their offset from the registers' mean is reported apart.
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  set middles {}
  set lates {}
  set macro_middles {}
  set sinks 0
  foreach {edge mark offset} [list rise {\^} $rise_time fall v $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
      }
      incr sinks
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp "\\($name $mark\\) r (\\S+):(\\S+)" $text -> early late]
          || ![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      set offset_ps [sta::time_sta_ui $offset]
      if {[get_property $cell is_memory]} {
        lappend macro_middles [expr {($early + $late) / 2 - $offset_ps}]
        continue
      }
      lappend middles [expr {($early + $late) / 2 - $offset_ps}]
      lappend lates [expr {$late - $offset_ps}]
    }
  }
  if {$sinks > 0 && [llength $middles] + [llength $macro_middles] == 0} {
    error "no clock arrival read at the $sinks registers of $name"
  }
  if {[llength $middles] == 0} {
    continue
  }
  puts $result [list clock $name [llength $middles] [tcl::mathfunc::max {*}$lates] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  if {[llength $macro_middles] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts $result [list sram $name [llength $macro_middles] [expr {[tcl::mathfunc::min {*}$macro_middles] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$macro_middles] - $mean}]]
  }
}

puts $result "complete"
close $result
