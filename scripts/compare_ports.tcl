if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/compare_ports.tcl VIEW_DIR RESULT_DIR CORNERS"
  exit 1
}
lassign $argv view_dir dir corners

# arcs of each pin of the block's Liberty: {pin {type related early table {index values} ...} ...}
proc read_liberty {file} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set templates [dict create]
  set arcs [dict create]
  set stack {}
  set pin {}
  set values {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [string trim [lindex $lines $i]]
    if {[regexp {^values\s*\((.*)$} $line -> rest]} {
      while {![string match *\)\; [string trim $rest]]} {
        incr i
        append rest [string trim [lindex $lines $i]]
      }
      regsub -all {[\\\s"();]} $rest "" rest
      set values [lmap row [split $rest ,] { expr {double($row)} }]
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group name]} {
      set name [string trim $name {" }]
      lappend stack [list $group $name]
      switch -- $group {
        lu_table_template { set template [dict create] }
        pin { set pin $name }
        timing { set arc [dict create early 0 tables {}] }
      }
      set values {}
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      switch -- $group {
        lu_table_template { dict set templates $name $template }
        timing { dict lappend arcs $pin $arc }
        pin { set pin {} }
        default {
          if {[lindex [lindex $stack end] 0] eq "timing" && [dict exists $templates $name]} {
            dict set arc tables $group [list [dict get $templates $name] $values]
          }
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      if {[lindex [lindex $stack end] 0] eq "lu_table_template"} {
        dict set template $key $value
      } elseif {[lindex [lindex $stack end] 0] eq "timing"} {
        switch -- $key {
          related_pin - timing_type { dict set arc $key $value }
          sdf_cond { dict set arc early 1 }
        }
      }
    } elseif {[regexp {^(index_\d)\s*\("([^"]*)"\)\s*;$} $line -> key value] && [lindex [lindex $stack end] 0] eq "lu_table_template"} {
      dict set template $key [lmap item [split $value ,] { expr {double($item)} }]
    }
  }
  return $arcs
}

# linear lookup in one index, with extrapolation past its ends
proc lookup1 {index values x} {
  set n [llength $index]
  if {$n == 1} {
    return [lindex $values 0]
  }
  set k 0
  while {$k < $n - 2 && $x > [lindex $index [expr {$k + 1}]]} {
    incr k
  }
  set x0 [lindex $index $k]
  set x1 [lindex $index [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# a table at zero transition on its slew variables and the given load
proc lookup {table load} {
  lassign $table template values
  set point {}
  foreach n {1 2} {
    if {![dict exists $template variable_$n]} {
      break
    }
    set variable [dict get $template variable_$n]
    lappend point [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
    lappend indexes [dict get $template index_$n]
  }
  if {[llength $point] == 1} {
    return [lookup1 [lindex $indexes 0] $values [lindex $point 0]]
  }
  lassign $indexes index1 index2
  set columns [llength $index2]
  set rows {}
  for {set r 0} {$r < [llength $index1]} {incr r} {
    lappend rows [lookup1 $index2 [lrange $values [expr {$r * $columns}] [expr {$r * $columns + $columns - 1}]] [lindex $point 1]]
  }
  lookup1 $index1 $rows [lindex $point 0]
}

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
