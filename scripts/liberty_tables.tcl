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
          related_pin - timing_type - timing_sense { dict set arc $key $value }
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

# the output loads of the views' constraints, by port pattern
proc read_loads {sdc} {
  set in [open $sdc]
  set ::loads {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]} $line -> load]} {
      lappend ::loads * $load
    } elseif {[regexp {^set_load\s+(\S+)\s+\[get_ports\s+([^\]]+)\]} $line -> load pattern]} {
      lappend ::loads $pattern $load
    }
  }
  close $in
  if {[llength $::loads] == 0} {
    error "no set_load in $sdc"
  }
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
