# Each port of the top timed from the edge, at a clock pin of the top, that its Liberty arc is related to,
# at zero input slew and the views' loads. The session has the views' constraints read and its clocks
# propagated. The Liberty carries no clock uncertainty, so it is taken out here too.
set out [open $::env(PORT_RESULT) w]
puts $out [list run $::env(TIMING_CORNER)]

proc ps {time} {
  sta::time_sta_ui $time
}

set_clock_uncertainty 0 [all_clocks]

# AXI4-Lite counts from cfg_clk_out at its pin, as the block's constraints time it. Every other port
# counts from the clock port whose edge the constraints name, without a reference pin.
proc port_clock {name} {
  if {[string match s_axil_* $name]} {
    return cfg_clk_out
  }
  if {[string match s_axis_* $name] || [string match scan_in* $name] || $name eq "load_rst_n"} {
    return load_clk
  }
  return core_clk
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set case_ports {test_mode scan_en scan_clk}
set timed_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $case_ports} {
    lappend timed_inputs $port
    set_input_delay 0 -clock [port_clock $name] $port
  }
}
set timed_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend timed_outputs $port
    set_output_delay 0 -clock [port_clock $name] $port
  }
}

# The launching edge is the clock's edge in its first period, where the timer puts every launch. The
# capturing edge is found from the required time, whose clock latency, margin and pessimism removal stay
# well under half a period. A path delay bound stands for a setup check one period of the port's clock on.
# Each search frees the paths of the one before, so the launch is read first.
proc launch_time {selection} {
  with_output_to_variable text [list report_checks {*}$selection -group_path_count 1 -endpoint_path_count 1 -format json]
  if {![regexp {"source_clock": "([^"]+)",\s*"source_clock_edge": "(rise|fall)"} $text -> name edge]} {
    if {[string match "*No paths found*" $text] || [regexp {"checks": \[\s*\]} $text]} {
      return {}
    }
    error "no launching clock in the path of [lmap item $selection { expr {[string match _*_p_* $item] ? [get_full_name $item] : $item} }]: [string range $text 0 300]"
  }
  lassign [lmap time [[get_clocks $name] waveform] { ps $time }] rise fall
  expr {$edge eq "rise" ? $rise : $fall}
}

proc capture_time {path_end launch reference} {
  set required [ps [$path_end data_required_time]]
  if {[$path_end is_path_delay]} {
    return [expr {$launch + [ps [[get_clocks $reference] period]]}]
  }
  set edge [$path_end target_clk_edge]
  set period [ps [[$edge clock] period]]
  set edge_time [ps [$edge time]]
  set latency [ps [$path_end target_clk_delay]]
  expr {$edge_time + $period * round(($required - $latency - $edge_time) / $period)}
}

# the edge at the reference clock's pin that a launch time falls on
proc edge_name {reference launch} {
  set clock [get_clocks $reference]
  set period [ps [$clock period]]
  lassign [lmap time [$clock waveform] { ps $time }] rise fall
  set phase [expr {fmod($launch - $rise + 100 * $period, $period)}]
  expr {abs($phase) < 0.01 || abs($phase - $period) < 0.01 ? "$reference rise" : "$reference fall"}
}

# Inputs: how long before the capturing edge the data must arrive (setup) and how long after the
# launching edge it must stay (hold), both counted from the reference edge at its pin.
foreach port $timed_inputs {
  set name [get_full_name $port]
  set reference [port_clock $name]
  set figures {}
  foreach {check delay} {setup max hold min} {
    set launch [launch_time [list -from $port -path_delay $delay]]
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0 || $launch eq {}} {
      lappend figures $check none none
      continue
    }
    set path_end [lindex $paths 0]
    set capture [capture_time $path_end $launch $reference]
    set arrival [expr {[ps [$path_end data_arrival_time]] - $launch}]
    set required [expr {[ps [$path_end data_required_time]] - $capture}]
    set value [expr {$check eq "setup" ? $arrival - $required : $required - $arrival}]
    lappend figures $check [edge_name $reference $launch] $value
  }
  puts $out [list input $name {*}$figures]
}

# Outputs: the time from the launching edge to the port, latest and earliest, less the reference clock's
# own latency to its pin where it has one (cfg_clk_out).
foreach port $timed_outputs {
  set name [get_full_name $port]
  set reference [port_clock $name]
  set figures {}
  foreach delay {min max} {
    set launch [launch_time [list -to $port -path_delay $delay]]
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0 || $launch eq {}} {
      lappend figures $delay none none
      continue
    }
    set path_end [lindex $paths 0]
    set capture [capture_time $path_end $launch $reference]
    set value [expr {[ps [$path_end data_arrival_time]] - $launch - ([ps [$path_end data_required_time]] - $capture)}]
    lappend figures $delay [edge_name $reference $launch] $value
  }
  puts $out [list output $name {*}$figures]
}

# Edges of the forwarded clock at its pin, each from the core_clk edge that makes it: earliest and
# latest, rising and falling.
proc forwarded_edges {} {
  set clock [get_clocks cfg_clk_out]
  lassign [lmap time [$clock waveform] { ps $time }] rise fall
  with_output_to_variable text {report_arrival -digits 3 [get_ports cfg_clk_out]}
  if {![regexp {\(cfg_clk_out \^\) r (\S+):(\S+)} $text -> rise_early rise_late]
      || ![regexp {\(cfg_clk_out v\) r \S+ f (\S+):(\S+)} $text -> fall_early fall_late]} {
    error "no edge of cfg_clk_out read at its pin: $text"
  }
  list rise [expr {$rise_early - $rise}] [expr {$rise_late - $rise}] \
    fall [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]
}
puts $out [list forwarded cfg_clk_out {*}[forwarded_edges]]
