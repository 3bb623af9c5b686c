if {[llength $argv] != 4} {
  puts stderr "usage: tclsh flow/tegmine_awg/views_liberty.tcl WRITER_LIB PORT_FIGURES VIEW_SDC OUTPUT_LIB"
  exit 1
}
lassign $argv writer_lib figures_file sdc_file output_lib
source [file join [file dirname [info script]] .. .. scripts liberty_tables.tcl]

# derates and loads of the views' constraints
set in [open $sdc_file]
set sdc [read $in]
close $in
foreach side {early late} {
  if {![regexp "set_timing_derate\\s+-$side\\s+(\\S+)" $sdc -> derate($side)]} {
    error "no $side derate in $sdc_file"
  }
}
read_loads $sdc_file

# the block's own figures at each port, from the sign-off timer
set in [open $figures_file]
set lines [split [string trim [read $in]] \n]
close $in
if {[lindex $lines end] ne "complete"} {
  error "$figures_file stopped early"
}
set anchors [dict create]
set forwarded_table {}
foreach line [lrange $lines 1 end-1] {
  switch -- [lindex $line 0] {
    input - output {
      foreach {check relation value} [lrange $line 2 end] {
        if {$relation ne "none"} {
          dict set anchors [lindex $line 1] $check [list $relation $value]
        }
      }
    }
    forwarded_table {
      set forwarded_table [lindex $line 1]
    }
    forwarded {}
    default {
      error "unparsed line in $figures_file: $line"
    }
  }
}
if {[llength $forwarded_table] == 0} {
  error "no table of cfg_clk_out in $figures_file"
}

set in [open $writer_lib]
set lines [split [read $in] \n]
close $in

# lookup tables of the library
set templates [dict create scalar {}]
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} [lindex $lines $i] -> name]} {
    set template [dict create]
    while {![regexp {^\s*\}} [lindex $lines [incr i]]]} {
      set line [string trim [lindex $lines $i]]
      if {[regexp {^(variable_\d)\s*:\s*(\S+);} $line -> key value]} {
        dict set template $key $value
      } elseif {[regexp {^(index_\d)\s*\("([^"]*)"\)} $line -> key value]} {
        dict set template $key [lmap item [split $value ,] { expr {double($item)} }]
      }
    }
    dict set templates $name $template
  }
}

# One timing group: {related type early tables other}, where each table is {name template values} and
# other holds the lines that pass unchanged.
proc parse_group {group_lines} {
  set related {}
  set type {}
  set early 0
  set tables {}
  set other {}
  for {set i 1} {$i < [llength $group_lines] - 1} {incr i} {
    set line [lindex $group_lines $i]
    if {[regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      continue
    }
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
      continue
    }
    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> name template]} {
      set text {}
      while {![regexp {^\s*\}} [lindex $group_lines [incr i]]]} {
        append text [string trim [lindex $group_lines $i]]
      }
      if {![regexp {values\s*\((.*)\)\s*;} $text -> body] || [regexp {index_\d} $text]} {
        error "unreadable table $name in a timing group"
      }
      regsub -all {[\\\s"]} $body "" body
      lappend tables [list $name $template [lmap value [split $body ,] { expr {double($value)} }]]
      continue
    }
    lappend other $line
  }
  list $related $type $early $tables $other
}

proc check_of {type early} {
  switch -glob -- $type {
    setup_* { return setup }
    hold_* { return hold }
    rising_edge - falling_edge { return [expr {$early ? "min" : "max"}] }
    min_clock_tree_path { return tree_min }
    max_clock_tree_path { return tree_max }
  }
  return {}
}

proc relation_of {related type} {
  list $related [expr {[string match *falling* $type] ? "fall" : "rise"}]
}

proc type_for {check edge} {
  switch -- $check {
    setup - hold { return ${check}_[expr {$edge eq "rise" ? "rising" : "falling"}] }
    default { return [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] }
  }
}

proc table_value {table load} {
  lassign $table name template values
  lookup [list [dict get $::templates $template] $values] $load
}

# A table whose related pin changes keeps only its first row, at zero transition on the old pin.
proc first_row {table} {
  lassign $table name template values
  set layout [dict get $::templates $template]
  if {![dict exists $layout index_2]} {
    return $table
  }
  if {[lindex [dict get $layout index_1] 0] != 0.0} {
    error "table $template does not start at zero transition"
  }
  set columns [llength [dict get $layout index_2]]
  set row [lrange $values 0 [expr {$columns - 1}]]
  set rows [llength [dict get $layout index_1]]
  list $name $template [concat {*}[lrepeat $rows $row]]
}

proc write_table {indent table} {
  lassign $table name template values
  set layout [dict get $::templates $template]
  set columns [expr {[dict exists $layout index_2] ? [llength [dict get $layout index_2]] : [llength $values]}]
  set rows {}
  for {set i 0} {$i < [llength $values]} {incr i $columns} {
    lappend rows "\"[join [lmap value [lrange $values $i [expr {$i + $columns - 1}]] { format %.2f $value }] ,]\""
  }
  list "$indent$name\($template\) \{" " values([join $rows ",\\\n "]);" "$indent\}"
}

proc write_group {indent related type early tables other} {
  set out [list "${indent}timing() \{"]
  if {$related ne ""} {
    lappend out "$indent  related_pin : \"$related\";"
  }
  lappend out "$indent  timing_type : $type;"
  if {$early} {
    lappend out "$indent  sdf_cond : \"1'b1\";"
  }
  lappend out {*}$other
  foreach table $tables {
    lappend out {*}[write_table "$indent  " $table]
  }
  lappend out "$indent\}"
  return $out
}

# The writer leaves the derates out of its delay arcs, relates the AXI4-Lite arcs to core_clk's falling
# edge, and gives the resets ordinary setup and hold arcs. Each port keeps one arc of each check, related
# to the edge that the block's own timing counts from, and each table is moved so that it gives that
# timing's figure at zero transition and the views' load. Delay tables are derated first, so their slopes
# carry the derate too. A check that the constraints do not make (a reset's hold) loses its arc.
proc correct_pin {port groups} {
  set by_check [dict create]
  set kept {}
  foreach group $groups {
    lassign $group related type early tables other
    set check [check_of $type $early]
    if {$check eq ""} {
      lappend kept $group
    } else {
      dict lappend by_check $check $group
    }
  }
  set anchors [expr {[dict exists $::anchors $port] ? [dict get $::anchors $port] : {}}]
  foreach check [dict keys $anchors] {
    if {![dict exists $by_check $check]} {
      error "$port: the writer gives no $check arc"
    }
  }
  dict for {check candidates} $by_check {
    if {$check in {tree_min tree_max}} {
      foreach group $candidates {
        lassign $group related type early tables other
        set scale $::derate([expr {$check eq "tree_min" ? "early" : "late"}])
        set tables [lmap table $tables {
          lassign $table name template values
          list $name $template [lmap value $values { expr {$value * ($name in {cell_rise cell_fall} ? $scale : 1.0)} }]
        }]
        lappend kept [list $related $type $early $tables $other]
      }
      continue
    }
    set delay [expr {$check in {min max}}]
    set scale [expr {!$delay ? 1.0 : $::derate([expr {$check eq "min" ? "early" : "late"}])}]
    if {![dict exists $anchors $check]} {
      if {!$delay} {
        continue
      }
      # no figure to move to (scan_out's setup is false in this mode): derated only
      foreach group $candidates {
        lassign $group related type early tables other
        set tables [lmap table $tables {
          lassign $table name template values
          list $name $template [lmap value $values { expr {$value * ($name in {cell_rise cell_fall} ? $scale : 1.0)} }]
        }]
        lappend kept [list $related $type $early $tables $other]
      }
      continue
    }
    lassign [dict get $anchors $check] relation figure
    set chosen [lindex $candidates 0]
    foreach group $candidates {
      if {[relation_of {*}[lrange $group 0 1]] eq $relation} {
        set chosen $group
        break
      }
    }
    lassign $chosen related type early tables other
    if {[relation_of $related $type] ne $relation} {
      set tables [lmap table $tables { first_row $table }]
      lassign $relation related edge
      set type [type_for $check $edge]
    }
    set timed [expr {$delay ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
    set load [port_load $port]
    set values {}
    foreach table $tables {
      if {[lindex $table 0] in $timed} {
        lappend values [expr {$scale * [table_value $table $load]}]
      }
    }
    if {[llength $values] == 0} {
      error "$port: the $check arc has no table"
    }
    set worst [expr {$check eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    set shift [expr {$figure - $worst}]
    set tables [lmap table $tables {
      lassign $table name template values
      if {$name in $timed} {
        set values [lmap value $values { expr {$scale * $value + $shift} }]
      }
      list $name $template $values
    }]
    lappend kept [list $related $type $early $tables $other]
    lappend ::moved [list $port $check $relation [format %.2f $shift]]
  }
  return $kept
}

# the arcs from core_clk to cfg_clk_out, early and late, at the loads of the timer's own runs
proc forwarded_groups {indent} {
  set loads [lmap row $::forwarded_table { lindex $row 0 }]
  set groups {}
  foreach {early columns} {1 {2 5} 0 {3 6}} {
    set tables {}
    foreach {name column} [list cell_rise [lindex $columns 0] cell_fall [lindex $columns 1]] {
      lappend tables [list $name forwarded_clock [lmap row $::forwarded_table { lindex $row $column }]]
    }
    lappend tables [list rise_transition forwarded_clock [lmap row $::forwarded_table { lindex $row 7 }]]
    lappend tables [list fall_transition forwarded_clock [lmap row $::forwarded_table { lindex $row 8 }]]
    lappend groups {*}[write_group $indent core_clk rising_edge $early $tables {}]
  }
  return $groups
}
set forwarded_loads [lmap row $forwarded_table { lindex $row 0 }]
dict set templates forwarded_clock [dict create variable_1 total_output_net_capacitance index_1 $forwarded_loads]

set out [open $output_lib w]
set moved {}
set pin {}
set pin_lines {}
set depth 0
set forwarded_done 0
foreach line $lines {
  if {[regexp {^\s*cell\s*\(} $line] && ![info exists template_written]} {
    puts $out "  lu_table_template(forwarded_clock) \{"
    puts $out "    variable_1 : total_output_net_capacitance;"
    puts $out "    index_1(\"[join [lmap load $forwarded_loads { format %g $load }] ,]\");"
    puts $out "  \}"
    set template_written 1
  }
  if {$pin eq "" && [regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin]} {
    set pin_lines [list $line]
    set depth 1
    continue
  }
  if {$pin eq ""} {
    puts $out $line
    continue
  }
  lappend pin_lines $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  # a whole pin: its own lines, then its timing groups
  set own {}
  set groups {}
  for {set i 1} {$i < [llength $pin_lines] - 1} {incr i} {
    set line [lindex $pin_lines $i]
    if {[regexp {^(\s*)timing\(\)\s*\{} $line -> group_indent]} {
      set group [list $line]
      set level 1
      while {$level > 0} {
        set line [lindex $pin_lines [incr i]]
        lappend group $line
        incr level [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      }
      lappend groups [parse_group $group]
    } else {
      lappend own $line
    }
  }
  puts $out [lindex $pin_lines 0]
  puts $out [join $own \n]
  foreach group [correct_pin $pin $groups] {
    puts $out [join [write_group $group_indent {*}$group] \n]
  }
  if {$pin eq "cfg_clk_out"} {
    if {[llength $groups] > 0} {
      error "cfg_clk_out already has arcs in $writer_lib"
    }
    puts $out [join [forwarded_groups "$indent  "] \n]
    set forwarded_done 1
  }
  puts $out [lindex $pin_lines end]
  set pin {}
}
close $out
if {!$forwarded_done} {
  file delete $output_lib
  error "no pin cfg_clk_out in $writer_lib"
}

set missing [lmap port [dict keys $anchors] { expr {$port in [lmap item $moved { lindex $item 0 }] ? [continue] : $port} }]
if {[llength $missing] > 0} {
  file delete $output_lib
  error "no pin in $writer_lib for [join [lrange $missing 0 9] {, }]"
}
set largest [tcl::mathfunc::max {*}[lmap item $moved { expr {abs([lindex $item 3])} }]]
puts "[llength $moved] arcs moved to the block's timing (largest move [format %.2f $largest] ps), cfg_clk_out's arcs added: $output_lib"
