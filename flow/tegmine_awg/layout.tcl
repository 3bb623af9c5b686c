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
  puts $report "budgets: $::cts_channel_budget ps to the pin, $::cts_total_budget ps in all"
  close $report
  report_clock_skew >> $file
}
