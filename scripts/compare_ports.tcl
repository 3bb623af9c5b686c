if {[llength $argv] != 6} {
  puts stderr "usage: tclsh scripts/compare_ports.tcl VIEW_DIR VIEW_SDC RESULT_DIR CORNERS TOLERANCE_PS UNCHECKED"
  exit 1
}
lassign $argv view_dir view_sdc dir corners tolerance unchecked

source [file join [file dirname [info script]] liberty_tables.tcl]
read_loads $view_sdc

# The Liberty's figures of one port at zero transition and the views' load: setup and hold, or earliest
# and latest clock to output, each with the pin and edge that its arc is related to.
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
      dict set figures ${check}_edges [lmap name {cell_rise cell_fall} {
        expr {[dict exists $tables $name] ? [lookup [dict get $tables $name] [port_load $port]] : ""}
      }]
    } else {
      continue
    }
    if {[dict exists $figures $check]} {
      lappend ::problems "$port: more than one $check arc"
    }
    dict set figures $check [list $related $value]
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

# A difference is the Liberty's figure less the flat one, and counts as optimistic where it would give the
# chip more slack: a shorter setup or hold, a shorter latest or a longer earliest output.
proc optimism {check difference} {
  expr {$check eq "min" ? $difference : -$difference}
}

set problems {}
puts "Liberty arcs of the top against flat timing at its ports, zero transition, views' loads (ps)"
puts "A difference is Liberty less flat. Tolerance $tolerance ps."
puts [format "%-6s %-16s %-5s %5s  %-17s %9s %9s %8s %8s  %s" corner port check count "edge" Liberty flat "worst" "optimism" "worst port"]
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
  set seen {}
  foreach line $lines {
    lassign $line kind port
    if {$kind eq "forwarded"} {
      lassign [lrange $line 2 end] - rise_early rise_late - fall_early fall_late
      set liberty [liberty_figures $arcs $port]
      foreach check {min max} flat_edges [list [list $rise_early $fall_early] [list $rise_late $fall_late]] {
        if {![dict exists $liberty ${check}_edges] || [lindex [dict get $liberty $check] 0] ne "core_clk rise"} {
          lappend problems "$corner: no $check arc from core_clk's rising edge to $port"
          continue
        }
        foreach edge {rise fall} flat_value $flat_edges liberty_value [dict get $liberty ${check}_edges] {
          if {$liberty_value eq ""} {
            lappend problems "$corner: no $edge table in the $check arc of $port"
            continue
          }
          set difference [expr {$liberty_value - $flat_value}]
          dict lappend groups [list $port "$check $edge"] [list $port "core_clk rise" $liberty_value $flat_value $difference]
          if {abs($difference) > $tolerance} {
            lappend problems "$corner: $port $check $edge differs by [format %+.1f $difference] ps"
          }
        }
      }
      lappend seen $port
      continue
    }
    if {$kind eq "forwarded_table"} {
      continue
    }
    if {$kind ni {input output}} {
      lappend problems "unparsed line: $line"
      continue
    }
    lappend seen $port
    set liberty [liberty_figures $arcs $port]
    regsub {\[\d+\]$} $port {} group
    foreach {check relation value} [lrange $line 2 end] {
      set have_flat [string is double -strict $value]
      set have_liberty [dict exists $liberty $check]
      if {!$have_flat && !$have_liberty} {
        continue
      }
      if {!$have_flat} {
        if {[lsearch -exact $unchecked "$group $check"] < 0} {
          lappend problems "$corner: $port has a $check arc that flat timing does not time"
        }
        dict lappend groups [list $group $check] [list $port [lindex [dict get $liberty $check] 0] [lindex [dict get $liberty $check] 1] "" ""]
        continue
      }
      if {!$have_liberty} {
        lappend problems "$corner: $port has no $check arc"
        dict lappend groups [list $group $check] [list $port $relation "" $value ""]
        continue
      }
      lassign [dict get $liberty $check] liberty_relation liberty_value
      if {$liberty_relation ne $relation} {
        lappend problems "$corner: the $check arc of $port is related to $liberty_relation, flat timing counts from $relation"
      }
      set difference [expr {$liberty_value - $value}]
      if {abs($difference) > $tolerance} {
        lappend problems "$corner: $port $check differs by [format %+.1f $difference] ps"
      }
      dict lappend groups [list $group $check] [list $port $liberty_relation $liberty_value $value $difference]
    }
  }
  foreach port [dict keys $arcs] {
    set port_arcs [lmap arc [dict get $arcs $port] {
      expr {[dict get $arc timing_type] in {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge} ? 1 : [continue]}
    }]
    if {$port ni $seen && [llength $port_arcs] > 0} {
      lappend problems "$corner: $port has arcs but no flat figures"
    }
  }

  dict for {key entries} $groups {
    lassign $key group check
    set worst {}
    foreach entry $entries {
      set difference [lindex $entry 4]
      if {$worst eq {} || ($difference ne "" && ([lindex $worst 4] eq "" || abs($difference) > abs([lindex $worst 4])))} {
        set worst $entry
      }
    }
    lassign $worst port relation liberty_value flat_value difference
    set show [lmap value [list $liberty_value $flat_value $difference] {
      expr {$value eq "" ? "none" : [format %.1f $value]}
    }]
    set side [expr {$difference eq "" ? "none" : [format %.1f [optimism [lindex $check 0] $difference]]}]
    puts [format "%-6s %-16s %-9s %3d  %-17s %9s %9s %8s %8s  %s" $corner $group $check [llength $entries] \
      $relation {*}$show $side $port]
  }
}

if {[llength $problems] > 0} {
  puts "\nport comparison: FAIL, [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  exit 1
}
puts "\nport comparison: PASS, every arc within $tolerance ps of flat timing"
