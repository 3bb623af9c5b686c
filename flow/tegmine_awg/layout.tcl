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
