if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/compare_ports.tcl VIEW_DIR RESULT_DIR CORNERS"
  exit 1
}
lassign $argv view_dir dir corners

source [file join [file dirname [info script]] liberty_tables.tcl]

# the loads of the views' constraints
set loads {}
set in [open [file join $view_dir tegmine_awg.views.sdc]]
foreach line [split [read $in] "\n"] {
  if {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]} $line -> load]} {
    lappend loads * $load
  } elseif {[regexp {^set_load\s+(\S+)\s+\[get_ports\s+([^\]]+)\]} $line -> load pattern]} {
    lappend loads $pattern $load
  }
}
close $in
if {[llength $loads] == 0} {
  puts "port comparison: FAIL (no set_load in the views' constraints)"
  exit 1
}
proc port_load {port} {
  set found 0.0
  foreach {pattern load} $::loads {
    if {[string match $pattern $port]} {
      set found $load
    }
  }
  return $found
}

# the Liberty's figures of one port: setup and hold, or latest and earliest clock to output
proc liberty_figures {arcs port} {
  set figures [dict create]
  if {![dict exists $arcs $port]} {
    return $figures
  }
  foreach arc [dict get $arcs $port] {
    if {![dict exists $arc related_pin]} {
      continue
    }
    set type [dict get $arc timing_type]
    set related "[dict get $arc related_pin] [expr {[string match *falling* $type] ? "fall" : "rise"}]"
    set tables [dict get $arc tables]
    if {[regexp {^(setup|hold)_} $type -> check]} {
      set value [tcl::mathfunc::max {*}[lmap name {rise_constraint fall_constraint} {
        expr {[dict exists $tables $name] ? [lookup [dict get $tables $name] 0.0] : -1e9}
      }]]
    } elseif {$type in {rising_edge falling_edge}} {
      set check [expr {[dict get $arc early] ? "min" : "max"}]
      set found [lmap name {cell_rise cell_fall} {
        if {![dict exists $tables $name]} continue
        lookup [dict get $tables $name] [port_load $port]
      }]
      if {[llength $found] == 0} {
        continue
      }
      set value [expr {$check eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
    } else {
      continue
    }
    if {![dict exists $figures $check] || ($check eq "min" ? $value < [lindex [dict get $figures $check] 1]
        : $value > [lindex [dict get $figures $check] 1])} {
      dict set figures $check [list $related $value]
    }
  }
  return $figures
}

proc read_result {file} {
  if {![file exists $file]} {
    error "no result $file"
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[lindex $lines end] ne "complete"} {
    error "$file stopped early"
  }
  lrange $lines 1 end-1
}

set problems {}
puts "Liberty arcs of the top against flat timing at its ports, zero slew, views' loads (ps)"
puts [format "%-6s %-16s %-5s %5s  %-14s %-13s %9s %9s %8s  %s" corner port check count "Liberty edge" "flat edge" Liberty flat "worst" "worst port"]
foreach corner $corners {
  set lower [string tolower $corner]
  set lib [file join $view_dir tegmine_awg_$lower.lib]
  if {![file exists $lib]} {
    lappend problems "no Liberty at $corner"
    continue
  }
  set arcs [read_liberty $lib]
  if {[dict size $arcs] == 0} {
    lappend problems "no arcs in $lib"
    continue
  }
  if {[catch {read_result [file join $dir ports_$lower.flat.txt]} lines]} {
    lappend problems $lines
    continue
  }
  foreach line $lines {
    if {[lindex $line 0] eq "unannotated" && [lindex $line 1] > 0} {
      lappend problems "$corner: [lindex $line 1] loaded nets without parasitics"
    } elseif {[lindex $line 0] eq "sdc"} {
      lappend problems "$corner: [lindex $line 1]"
    }
  }
  if {[catch {read_result [file join $dir ports_$lower.txt]} lines]} {
    lappend problems $lines
    continue
  }

  # rows by port group and check, each with the port of the largest difference
  set groups [dict create]
  foreach line $lines {
    lassign $line direction port
    if {$direction ni {input output}} {
      lappend problems "unparsed line: $line"
      continue
    }
    # the views are functional, where the scan ports carry nothing
    if {[string match scan_* $port]} {
      continue
    }
    set liberty [liberty_figures $arcs $port]
    regsub {\[\d+\]$} $port {} group
    foreach {check clock value} [lrange $line 2 end] {
      set have_flat [string is double -strict $value]
      set have_liberty [dict exists $liberty $check]
      if {!$have_flat && !$have_liberty} {
        continue
      }
      set key [list $group $check]
      set flat_edge [expr {$have_flat ? $clock : "none"}]
      set liberty_edge [expr {$have_liberty ? [lindex [dict get $liberty $check] 0] : "none"}]
      set liberty_value [expr {$have_liberty ? [lindex [dict get $liberty $check] 1] : ""}]
      set difference [expr {$have_flat && $have_liberty ? $liberty_value - $value : ""}]
      dict lappend groups $key [list $port $liberty_edge $flat_edge $liberty_value [expr {$have_flat ? $value : ""}] $difference]
    }
  }
  dict for {key entries} $groups {
    lassign $key group check
    set worst {}
    foreach entry $entries {
      set difference [lindex $entry 5]
      if {$worst eq {} || ($difference ne "" && ([lindex $worst 5] eq "" || abs($difference) > abs([lindex $worst 5])))} {
        set worst $entry
      }
    }
    lassign $worst port liberty_edge flat_edge liberty_value flat_value difference
    set show [lmap value [list $liberty_value $flat_value $difference] {
      expr {$value eq "" ? "none" : [format %.1f $value]}
    }]
    puts [format "%-6s %-16s %-5s %5d  %-14s %-13s %9s %9s %8s  %s" $corner $group $check [llength $entries] \
      $liberty_edge $flat_edge {*}$show $port]
  }
}

if {[llength $problems] > 0} {
  puts "\nport comparison: FAIL ([join [lrange $problems 0 5] {; }])"
  exit 1
}
puts "\nport comparison: complete"
