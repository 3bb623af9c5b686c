# the channel's timing view at each corner of the tree and routing stages
set block_libraries(SS) $::env(CHANNEL_LIB_SS)
set block_libraries(FF) $::env(CHANNEL_LIB_FF)

# an earlier stage of the top, with the channel's slow view
proc load_top_stage {stage} {
  read_timing_libraries SS
  read_liberty $::env(CHANNEL_LIB_SS)
  read_db $::build_dir/$stage.odb
  read_sdc $::build_dir/1_synth.sdc
  source $::env(SET_RC)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  run_hook load
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-9) * $step}]]
}

# channel instances in channel order
proc channels {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::channel_master} {
      continue
    }
    if {![regexp $::channel_pattern [$inst getName] -> index]} {
      error "channel instance [$inst getName] does not match $::channel_pattern"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# combinational cells that drive an instance pin, back to registers, macros and ports
proc fan_in_logic {iterm} {
  set found {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp $::sequential_masters [$master getName]]} {
        continue
      }
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# core_clk insertion at SS to each channel's clock pin, and inside it from the channel's slow view
proc report_insertion {file} {
  set text [read [open $::env(CHANNEL_LIB_SS)]]
  set inside 0.0
  foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text] {
    set inside [expr {max($inside, $value)}]
  }
  set report [open $file w]
  puts $report "core_clk insertion at SS from the core_clk port, channel insertion from its slow view ($inside ps)"
  puts $report [format "%-28s %10s %10s %10s %8s" channel to_pin inside total verdict]
  foreach channel [channels] {
    set pin [get_pins "[$channel getName]/core_clk"]
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$arrival + $inside}]
    set verdict [expr {$arrival <= $::cts_channel_budget && $total <= $::cts_total_budget ? "met" : "missed"}]
    puts $report [format "%-28s %10.1f %10.1f %10.1f %8s" [string map {\\ {}} [$channel getName]] $arrival $inside $total $verdict]
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro] && [get_full_name $pin] ne "$::divider_register/CLK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts $report [format "top core registers: %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $report "budgets: $::cts_channel_budget ps to the pin, $::cts_total_budget ps in all"
  close $report
  report_clock_skew >> $file
}

# the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Every DAC and scan output is driven by a port buffer of the top, in the port band under the south row
# or at the east end of the spine band. No repair may move, resize or add to them: a cell added on a DAC
# net from the south row could only be legalized outside the port band, about a channel's height from its
# pins. The north row's DAC nets run from their repeaters in the north band across the spine band, where
# repair may buffer them.
proc keep_channel_outputs {} {
  set port_nets [get_nets -of_objects [get_ports {dac_* scan_out*}]]
  set buffers {}
  foreach net $port_nets {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} {
      error "[get_full_name $net] is not driven by a port buffer"
    }
    lappend buffers $driver
  }
  set_dont_touch $buffers
  set_dont_touch $port_nets
  foreach net [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == input"]] {
    set drivers [get_cells -quiet -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![string match dac_repeater_* [get_full_name $drivers]]} {
      set_dont_touch $net
    }
  }
}

# cells of one channel's spine fence: its spine stage and condition select by name, and the select's
# multiplexer, which has no register names, from the channel's condition pins back to the registers
proc spine_cells {index channel} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::spine_patterns {
      if {[string match [format $pattern $index] $name]} {
        lappend found $inst
        break
      }
    }
  }
  foreach pin $::spine_cone_pins {
    foreach cell [fan_in_logic [$channel findITerm $pin]] {
      if {[lsearch -exact $found $cell] < 0} {
        lappend found $cell
      }
    }
  }
  return $found
}

# The net that feeds a clock's tree: from one of its registers back through the tree's buffers to the
# first gate that is not one of them (the clock mux).
proc clock_root_net {clock buffers} {
  set block [ord::get_db_block]
  set pin [lindex [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] 0]
  set name [get_full_name $pin]
  set split [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $buffers [[$driver getMaster] getName]] < 0} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Puts buffers ahead of a clock's tree until its registers' mean arrival at SS reaches that of another
# clock's, and returns how many it took.
proc pad_clock_root {clock reference buffer limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [clock_root_net $clock [concat $::cts_buffers $buffer]]
  set target [mean_clock_arrival $reference ss]
  set added 0
  while {[mean_clock_arrival $clock ss] < $target && $added < $limit} {
    set driver ""
    foreach term [$root getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    set cell [odb::dbInst_create $block $master "clkpad_${clock}_$added"]
    set net [odb::dbNet_create $block "clkpad_${clock}_${added}_net"]
    $net setSigType CLOCK
    foreach term [$root getITerms] {
      if {$term ne $driver} {
        $term disconnect
        $term connect $net
      }
    }
    [$cell findITerm A] connect $root
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[[$driver getInst] getLocation]
    $cell setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock pad: %d x %s ahead of %s, mean arrival %.1f ps against %.1f ps of %s" \
    $added $buffer $clock [mean_clock_arrival $clock ss] $target $reference]
  return $added
}

# The nets of a clock tree below a cell's output, through buffers, each with its driving buffer, the
# arrival at that buffer's output at SS, and whether a channel clock pin lies below it.
proc clock_tree_nodes {cell} {
  set nodes {}
  set children [dict create]
  set order {}
  set pending [list [[$cell findITerm Y] getNet]]
  set below_channel [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend order $net
    dict set below_channel $net 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set below_channel $net 1
      }
      if {[$sink isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL"} {
          dict lappend children $net $child
          dict set driver $child $inst
          lappend pending $child
        }
      }
    }
  }
  foreach net [lreverse $order] {
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        if {[dict get $below_channel $child]} {
          dict set below_channel $net 1
        }
      }
    }
  }
  foreach net [lrange $order 1 end] {
    set inst [dict get $driver $net]
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    lappend nodes [list $net $inst $arrival [dict get $below_channel $net]]
  }
  return $nodes
}
