set corner $::env(TRACE_CORNER)
set result [open $::env(TRACE_RESULT) w]
puts $result [list run $corner]

# libraries, the channel's view and the top's netlist
foreach lib [concat $::env(LIBS_$corner) $::env(CHANNEL_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_LEVEL)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# the divided clock and the register that makes it
set core_clock [get_clocks core_clk]
set cfg_clock [get_clocks cfg_clk]
set divider_output [lindex [get_property $cfg_clock sources] 0]
set divider [get_cells -of_objects $divider_output]
lassign [lmap time [$cfg_clock waveform] { sta::time_sta_ui $time }] cfg_rise cfg_fall

# The clock muxes of u_clock_reset are found by name. Any other cell on a clock path must be a buffer or an
# inverter.
set mux_stages {
  u_clock_reset.u_core_mux.* core_mux
  u_clock_reset.u_divider_mux.* divider_mux
  u_clock_reset.u_cfg_mux.* cfg_mux
}

# register groups
set cfg_pins [all_registers -clock $cfg_clock -edge_triggered -clock_pins]
if {[llength $cfg_pins] == 0} {
  error "no register on cfg_clk"
}
set core_registers [all_registers -clock $core_clock -edge_triggered -clock_pins]
set core_pins {}
foreach unit $::env(TRACE_UNITS) {
  set unit_pins {}
  foreach pin $core_registers {
    if {[string match $unit.* [get_full_name $pin]]} {
      lappend unit_pins $pin
    }
  }
  if {[llength $unit_pins] == 0} {
    error "no core_clk register in $unit"
  }
  puts $result [list unit $unit [llength $unit_pins]]
  lappend core_pins {*}$unit_pins
}
puts $result [list registers cfg [llength $cfg_pins] core [llength $core_pins]]

# The clock input of a cell is the one that carries a clock through an arc that no constant blocks. A
# clock mux has a second clock on its scan input, which the functional case analysis blocks.
proc clock_input {cell output} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach edge [get_timing_edges -from $pin -to $output] {
      if {![$edge is_disabled_constant]} {
        lappend inputs [list $pin [get_property $edge sense]]
        break
      }
    }
  }
  if {[llength $inputs] != 1} {
    error "[llength $inputs] clock inputs on [get_full_name $cell]"
  }
  return [lindex $inputs 0]
}

# The stages of one register's clock path from the core_clk port, as pairs of stage and delay. The delay
# of each wire and cell is the difference of the timer's latest arrivals at its two ends, and after the
# divider the cfg_clk edge is taken out of the arrivals.
proc clock_stages {sink} {
  global divider divider_output cfg_rise cfg_fall mux_stages
  set points {}
  set pin $sink
  set transition rise
  while 1 {
    lappend points [list wire [get_property $pin arrival_max_$transition]]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[get_full_name $port] ne "core_clk"} {
        error "clock path of [get_full_name $sink] starts at [get_full_name $port]"
      }
      lappend points [list port 0.0]
      break
    }
    set cell [get_cells -of_objects $driver]
    set arrival [get_property $driver arrival_max_$transition]
    if {$cell eq $divider} {
      set edge_time [expr {$transition eq "rise" ? $cfg_rise : $cfg_fall}]
      set points [lmap point $points { lreplace $point 1 1 [expr {[lindex $point 1] - $edge_time}] }]
      set arrival [expr {$arrival - $edge_time}]
      lappend points [list divider $arrival]
      set pin [lindex [clock_input $cell $driver] 0]
      set transition rise
      continue
    }
    set stage ""
    foreach {pattern name} $mux_stages {
      if {[string match $pattern [get_full_name $cell]]} {
        set stage $name
      }
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if {$stage eq "" && [get_property $library_cell is_inverter]} {
      set stage inverter
    }
    if {$stage eq "" && [get_property $library_cell is_buffer]} {
      set stage buffer
    }
    if {$stage eq ""} {
      error "[get_full_name $cell] ([get_name $library_cell]) on the clock path of [get_full_name $sink]"
    }
    lappend points [list $stage $arrival]
    lassign [clock_input $cell $driver] pin sense
    if {$sense eq "negative_unate"} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
  }

  # The wire from the port joins the core_clk mux, the rest are counted on their own.
  set stages {}
  set previous 0.0
  set after_mux 0
  foreach point [lreverse $points] {
    lassign $point stage arrival
    if {$stage eq "port"} {
      continue
    }
    if {$stage eq "wire" && !$after_mux} {
      set stage core_mux
    }
    if {$stage eq "core_mux"} {
      set after_mux 1
    }
    lappend stages [list $stage [expr {$arrival - $previous}]]
    set previous $arrival
  }
  return $stages
}

# mean of every stage over a group, and the mean clock pin arrival
proc group_means {pins} {
  set sums [dict create pin 0.0]
  set buffers 0
  foreach pin $pins {
    foreach stage [clock_stages $pin] {
      lassign $stage name delay
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + $delay}]
      dict set sums pin [expr {[dict get $sums pin] + $delay}]
      if {$name eq "buffer"} {
        incr buffers
      }
    }
  }
  set count [llength $pins]
  set means [dict map {name sum} $sums { expr {$sum / $count} }]
  dict set means buffer_levels [expr {double($buffers) / $count}]
  return $means
}

proc write_means {result label means} {
  set line [list $label]
  foreach name {core_mux divider_mux divider inverter cfg_mux buffer wire pin buffer_levels} {
    lappend line $name [format %.2f [expr {[dict exists $means $name] ? [dict get $means $name] : 0.0}]]
  }
  puts $result $line
  puts $line
}

# clock pin means with the constraints' own derates
set cfg_sdc [group_means $cfg_pins]
set core_sdc [group_means $core_pins]
puts $result [list derated cfg [format %.2f [dict get $cfg_sdc pin]] core [format %.2f [dict get $core_sdc pin]]]

# the divider's output net and its edge
set divider_net [get_nets -of_objects $divider_output]
with_output_to_variable net_report [list report_net -digits 3 [get_full_name $divider_net]]
if {![regexp {Pin capacitance:\s+(\S+)} $net_report -> pin_cap] || ![regexp {Wire capacitance:\s+(\S+)} $net_report -> wire_cap]} {
  error "no capacitance in the report of [get_full_name $divider_net]"
}
# the wire is one value, which the timer may print as a range of two equal ones
foreach name {wire_cap} {
  if {[regexp {^([0-9.]+)-([0-9.]+)$} [set $name] -> low high]} {
    if {$low != $high} { error "$name of [get_full_name $divider_net] is a range, $low to $high" }
    set $name $low
  }
}
puts $result [list divider_net [get_full_name $divider_net] wire $wire_cap pins $pin_cap \
  fall_slew [format %.1f [get_property $divider_output slew_min_fall]] [format %.1f [get_property $divider_output slew_max_fall]]]

# The worst hold path from cfg_clk into the units, and the start pointer path that the hold classes follow.
set core_data [get_pins -of_objects [get_cells -of_objects $core_pins] -filter "direction == input && name == D"]
set start_cells [get_cells -quiet {u_start_ctl.ctl_start_ptr[6]* u_start_ctl.g_start_ptr[0].pointer[6]*}]
set start_pointer [get_pins -quiet -of_objects $start_cells -filter "direction == input && name == D"]
if {[llength $start_pointer] != 1} {
  error "[llength $start_pointer] start pointer registers of channel 0, bit 6, where one is expected"
}
file delete $::env(TRACE_REPORT)
foreach {label ends} [list worst $core_data start_pointer $start_pointer] {
  set paths [find_timing_paths -path_delay min -from $cfg_clock -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path from cfg_clk to the $label path's end"
  }
  set path [lindex $paths 0]
  puts $result [list hold $label [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay min -from $cfg_clock -to $ends -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $::env(TRACE_REPORT)
}

# stages with every derate at 1.0
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set cfg_means [group_means $cfg_pins]
set core_means [group_means $core_pins]
write_means $result cfg $cfg_means
write_means $result core $core_means

# The same groups on the copy of the SPEF without the scan hop's branch. The copy holds every net, so
# reading it replaces the parasitics of the one net that differs.
read_spef $::env(HOP_SPEF)
set cfg_hop [group_means $cfg_pins]
set core_hop [group_means $core_pins]
write_means $result cfg_without_hop $cfg_hop
write_means $result core_without_hop $core_hop

puts $result "complete"
close $result
