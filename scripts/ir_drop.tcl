set level $::env(IR_LEVEL)
set at_top [expr {$level eq $::env(TOP_LEVEL)}]
set rails {VDD VSS}

# Every signal pin switches 0.2 times a core_clk cycle. Clocks switch at their own rate.
set activity 0.2

foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set supply [[[lindex [get_libs *] 0] default_operating_conditions] voltage]
if {$at_top} {
  read_liberty $::env(CHANNEL_LIB_TT)
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(SET_RC)

# The kit gives M8 and M9 no resistance. They take the value of the sign-off IR check, 0.4 ohm a square at
# the 40 nm minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
read_spef $::env(IR_SPEF)

set_power_activity -global -activity $activity
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

# SRAMs at their stated power
foreach {master watts} {fakeram_256x64 1.5e-3 fakeram7_128x64 0.8e-3} {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
  }
}

# each channel copy at the power of the channel's own analysis
if {$at_top} {
  set in [open $::env(IR_CHANNEL_RESULT)]
  set channel_result [dict create {*}[read $in]]
  close $in
  if {![dict exists $channel_result power]} {
    error "no channel power in $::env(IR_CHANNEL_RESULT)"
  }
  set channels [get_cells -filter "ref_name == $::env(CHANNEL_LEVEL)" *]
  if {[llength $channels] == 0} {
    error "no $::env(CHANNEL_LEVEL) in $level"
  }
  foreach channel $channels {
    set_pdnsim_inst_power -inst [get_full_name $channel] -power [dict get $channel_result power]
  }
}

# The top is fed at points of the M9 straps under each bump pad, which the grid stage lists. The channel is
# fed along its own supply pins, at points a micron apart, as its parent joins them over their whole length.
proc write_sources {file points volts} {
  set out [open $file w]
  foreach point $points {
    lassign $point x y size
    puts $out [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
  }
  close $out
}

if {$at_top} {
  source flow/$level/settings.tcl
  set in [open $::env(IR_SOURCES)]
  set listed [split [string trim [read $in]] "\n"]
  close $in
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach rail $rails {
  set points {}
  if {$at_top} {
    foreach line $listed {
      lassign $line net layer x y
      if {$net eq $rail} {
        lappend points [list $x $y $m9_strap_width]
      }
    }
  } else {
    foreach bterm [[$block findNet $rail] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x1 [expr {double([$box xMin]) / $dbu}]
          set y1 [expr {double([$box yMin]) / $dbu}]
          set x2 [expr {double([$box xMax]) / $dbu}]
          set y2 [expr {double([$box yMax]) / $dbu}]
          if {$y2 - $y1 >= $x2 - $x1} {
            for {set y [expr {$y1 + 0.5}]} {$y < $y2} {set y [expr {$y + 1.0}]} {
              lappend points [list [expr {($x1 + $x2) / 2}] $y [expr {$x2 - $x1}]]
            }
          } else {
            for {set x [expr {$x1 + 0.5}]} {$x < $x2} {set x [expr {$x + 1.0}]} {
              lappend points [list $x [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}]]
            }
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no sources for $rail"
  }
  set sources($rail) [file join $::env(IR_DIR) $level.$rail.sources]
  write_sources $sources($rail) $points [expr {$rail eq "VDD" ? $supply : 0.0}]
}

set result [dict create]
foreach rail $rails {
  sta::redirect_string_begin
  set failed [catch {
    analyze_power_grid -net $rail -vsrc $sources($rail) -voltage_file [file join $::env(IR_DIR) $level.$rail.csv]
  } message]
  set report [sta::redirect_string_end]
  puts $report
  if {$failed} {
    set lines [lsearch -all -inline -not [split $report "\n"] {}]
    error "$rail: [join [lrange $lines end-1 end] { }]"
  }
  if {![regexp {Worstcase IR drop: *(\S+) V} $report -> drop] || ![regexp {Total power *: *(\S+) W} $report -> power]} {
    error "$rail: no drop in the report"
  }
  dict set result power $power
  dict set result $rail [expr {1000.0 * $drop}]
}
dict set result level $level
dict set result supply $supply
dict set result activity $activity
set out [open $::env(IR_RESULT) w]
puts $out $result
close $out
puts [format "%s: %.2f mW, VDD %.2f mV, VSS %.2f mV" $level [expr {1000 * [dict get $result power]}] \
  [dict get $result VDD] [dict get $result VSS]]
