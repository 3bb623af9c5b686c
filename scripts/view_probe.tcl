if {[llength $argv] != 5} {
  puts stderr "usage: tclsh scripts/view_probe.tcl LIB PORT min|max SHIFT_PS OUTPUT"
  exit 1
}
lassign $argv lib port check shift output

# a copy of the view with every delay of one port's earliest or latest arc moved by SHIFT_PS
set in [open $lib]
set lines [split [read $in] \n]
close $in
set out_lines {}
set moved 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  lappend out_lines $line
  if {![regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] || $name ne $port} {
    continue
  }
  while {![regexp {^    \}} [set line [lindex $lines [incr i]]]]} {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      while {![regexp {^      \}} [set line [lindex $lines [incr i]]]]} {
        lappend group $line
      }
      lappend group $line
      set text [join $group \n]
      set early [regexp {sdf_cond} $text]
      if {[regexp {timing_type : (rising|falling)_edge;} $text] && $early == ($check eq "min")} {
        set table {}
        set group [lmap item $group {
          if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $item -> table]} {
            set item
          } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*(values\()?"} $item]} {
            incr moved
            regsub -all {[-0-9.]+} $item "\[expr {&+($shift)}\]" item
            subst -nobackslashes -novariables $item
          } else {
            set item
          }
        }]
      }
      lappend out_lines {*}$group
      continue
    }
    lappend out_lines $line
  }
  lappend out_lines $line
}
if {$moved == 0} {
  error "no $check arc of $port in $lib"
}
set out [open $output w]
puts -nonewline $out [join $out_lines \n]
close $out
puts "$port: $check arc moved by $shift ps in $output"
