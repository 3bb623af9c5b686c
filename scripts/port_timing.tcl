# the flat session of scripts/flat_timing.tcl on the views' constraints, then each port timed from the
# clock's edge at its port, as the block's Liberty arcs count
source scripts/flat_timing.tcl
set out [open $::env(PORT_RESULT) w]
puts $out [list run $::env(TIMING_CORNER)]

proc ps {time} {
  sta::time_sta_ui $time
}

# The Liberty arcs carry no clock uncertainty, so it is taken out here too.
set_clock_uncertainty 0 [all_clocks]

# the clock of each port's budget, with no offset and no reference pin
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name] || $name in {test_mode}} {
    continue
  }
  set clock [expr {[string match s_axis_* $name] || $name eq "load_rst_n" ? "load_clk" : "core_clk"}]
  set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name eq "cfg_clk_out"} {
    continue
  }
  set clock [expr {$name eq "s_axis_tready" ? "load_clk" : "core_clk"}]
  set_output_delay 0 -clock $clock $port
}

# Inputs: how long before the capturing edge at the clock pin the data must arrive (setup), and how long
# after the launching edge at that pin it must stay (hold). The second counts from the edge of the input
# delay, because a cfg_clk register's hold edge lies a core_clk period from it.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set figures {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend figures $check none none
      continue
    }
    set path [lindex $paths 0]
    set edge [ps [$path target_clk_time]]
    set clock "[get_name [$path target_clk]] [[$path target_clk_edge] transition]"
    if {$check eq "setup"} {
      set value [expr {[ps [$path data_arrival_time]] - ([ps [$path data_required_time]] - $edge)}]
    } else {
      set value [expr {[ps [$path data_required_time]] - [ps [$path data_arrival_time]]}]
    }
    lappend figures $check $clock $value
  }
  puts $out [list input $name {*}$figures]
}

# Outputs: the time from the launching edge at the clock pin to the port, latest and earliest. The earliest
# path's hold check falls on its launching edge, and the latest path starts from the edge nearest to that
# one, counted in core_clk periods for the divided clocks, which change on core_clk edges. The latest edge
# of cfg_clk_out at its pin is thus the other edge of the clock, one core_clk period on.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set figures {}
  set launch {}
  foreach delay {min max} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend figures $delay none none
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path startpoint_clock]
    set arrival [ps [$path data_arrival_time]]
    if {$delay eq "min"} {
      set launch [ps [$path target_clk_time]]
      set previous [expr {$arrival - $launch}]
    } elseif {$launch eq {}} {
      lappend figures $delay none none
      continue
    }
    set period [get_property [get_clocks [expr {[get_name $clock] eq "load_clk" ? "load_clk" : "core_clk"}]] period]
    set edge [expr {$launch + $period * round(($arrival - $launch - $previous) / $period)}]
    lappend figures $delay [get_name $clock] [expr {$arrival - $edge}]
  }
  puts $out [list output $name {*}$figures]
}

puts $out complete
close $out
