source flow/common/flow.tcl
set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
source flow/$level/settings.tcl

# One corner a session, because with several a divided clock takes the slow corner's latency up to its
# divider at the fast one too. The top reads the channel's view of the same corner.
set blocks $::env(MACRO_LIBS)
if {$level eq $::env(TOP_LEVEL)} {
  set blocks $::env(CHANNEL_LIB_$corner)
}
foreach lib [concat $::env(LIBS_$corner) $blocks] {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
source $::env(SET_RC)
run_hook load

# The functional constraints with scan_en free, as the flow's repair sees them, so that scan hops are timed
# on the clocks of their own registers.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable
if {[info procs flow_constraints] ne ""} {
  flow_constraints
}
read_spef $::env(CLASS_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}

proc cell_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  $pin instance
}

proc clock_net {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] == 0} {
    return ""
  }
  get_full_name [get_nets -of_objects $clock_pin]
}

proc is_flop {cell} {
  regexp {^(SDF|DFF)} [get_property $cell ref_name]
}

proc is_latch {cell} {
  regexp {^(DLL|DHL)} [get_property $cell ref_name]
}

# The endpoint class of one hold path: what it captures, then where it starts.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  if {$end_cell eq ""} {
    return "output port"
  }
  set end_pin [get_property $end lib_pin_name]
  set end_master [get_property $end_cell ref_name]
  if {$end_master eq $::env(CHANNEL_LEVEL)} {
    return "channel input"
  }
  if {[dict exists $::macros $end_master]} {
    return "SRAM input"
  }
  if {$start_cell eq ""} {
    set port [get_full_name $start]
    if {$port eq "scan_en"} {
      return "scan enable"
    }
    if {[string match scan_in* $port]} {
      return "scan input port"
    }
    return "input port"
  }
  set start_master [get_property $start_cell ref_name]
  if {$start_master eq $::env(CHANNEL_LEVEL)} {
    return "channel output"
  }
  if {[dict exists $::macros $start_master]} {
    return "SRAM output"
  }
  if {[regexp {^ICG} $end_master]} {
    return "clock gate enable"
  }
  if {$end_pin eq "SI"} {
    if {[is_latch $start_cell] || [is_latch $end_cell]} {
      return "scan hop at a lockup latch"
    }
    if {[clock_net $start_cell] eq [clock_net $end_cell]} {
      return "scan hop within a leaf"
    }
    return "scan hop between leaves"
  }
  if {[string match *metastable* [get_full_name $end_cell]]} {
    return "synchronizer"
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return "clock crossing"
  }
  if {[is_flop $start_cell] && [is_flop $end_cell]} {
    return "register to register"
  }
  return "other register path"
}

# Hold repair names its buffers hold*, and any other delay cell counts as a hold fix too, as in the census.
set classes [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match hold* [$inst getName]] && ![regexp {^(HB|DLY)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $output]
  if {[llength $paths] == 0} {
    set class "no timed path"
    set slack ""
  } else {
    set class [path_class [lindex $paths 0]]
    set slack [get_property [lindex $paths 0] slack]
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 area 0.0 slack ""]
  }
  dict set classes $class count [expr {[dict get $classes $class count] + 1}]
  dict set classes $class area [expr {[dict get $classes $class area] + $area}]
  set worst [dict get $classes $class slack]
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    dict set classes $class slack $slack
  }
  incr counted
}

set out [open $::env(CLASS_RESULT) w]
puts $out [list level [$block getName]]
puts $out [list source $::env(CLASS_ODB)]
puts $out [list corner $corner]
puts $out [list buffers $counted]
dict for {class figures} $classes {
  puts $out [list class $class [dict get $figures count] [format %.3f [dict get $figures area]] [dict get $figures slack]]
}
puts $out complete
close $out
puts "hold classes of [$block getName] at $corner: $counted hold-fix cells in [dict size $classes] classes"
