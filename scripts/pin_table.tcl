if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/pin_table.tcl ROUTED_DEF RUN PIN_OUTPUT SUPPLY_OUTPUT"
  exit 1
}
lassign $argv def run output supply_output

set in [open $def]
set text [read $in]
close $in
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  error "no units in $def"
}
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> outline]} {
  error "no die area in $def"
}
set xs {}
set ys {}
foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $outline] {
  lappend xs $x
  lappend ys $y
}
set x_min [tcl::mathfunc::min {*}$xs]
set x_max [tcl::mathfunc::max {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set y_max [tcl::mathfunc::max {*}$ys]

# the inner corner of the L, where the notch begins
set notch {}
foreach x $xs y $ys {
  if {$x ni [list $x_min $x_max] && $y ni [list $y_min $y_max]} {
    set notch [list $x $y]
  }
}
if {$notch eq {}} {
  error "no notch in the outline of $def"
}
lassign $notch notch_x notch_y

if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "no pins in $def"
}

set supplies [dict create]

# signal pins: name, layer and centre, from each pin's shape and placement
set pins {}
regsub -all {\n\s*- } $section "\x01" section
foreach entry [split $section "\x01"] {
  if {![regexp {^\s*(\S+)\s+\+ NET} $entry -> name]} {
    continue
  }
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    if {![regexp {(?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\) N ;} $entry -> px py]} {
      error "supply pin $name has no placement in $def"
    }
    foreach {- layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
      dict lappend supplies [list $name $layer] [list [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
    }
    continue
  }
  if {![regexp {LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1]
      || ![regexp {(?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> px py]} {
    error "pin $name has no shape or placement in $def"
  }
  if {![regexp {(?:FIXED|PLACED) \([^)]*\) N ;} $entry]} {
    error "pin $name is not placed north in $def"
  }
  set x [expr {$px + ($x0 + $x1) / 2.0}]
  set y [expr {$py + ($y0 + $y1) / 2.0}]
  lappend pins [list $name $layer $x $y]
}

# The edge of a pin is the side of the outline that its centre lies on, within half a pin.
proc edge_of {x y} {
  global x_min x_max y_min y_max notch_x notch_y
  set near 100
  if {abs($x - $x_min) < $near} { return west }
  if {abs($y - $y_min) < $near} { return south }
  if {abs($x - $x_max) < $near} { return east }
  if {abs($x - $notch_x) < $near && $y > $notch_y} { return "notch, west side" }
  if {abs($y - $notch_y) < $near && $x > $notch_x} { return "notch, south side" }
  if {abs($y - $y_max) < $near} { return north }
  error "pin at ($x, $y) is on no edge"
}

# runs of one bus on one edge and layer, in the order of their positions
set edges {west north "notch, west side" "notch, south side" east south}
set rows {}
foreach edge $edges {
  set along [expr {$edge in {west east "notch, west side"} ? 3 : 2}]
  set here {}
  foreach pin $pins {
    lassign $pin name layer x y
    if {[edge_of $x $y] eq $edge} {
      lappend here $pin
    }
  }
  set here [lsort -real -index $along $here]
  set current {}
  foreach pin [concat $here [list {}]] {
    lassign $pin name layer
    regsub {\[\d+\]$} $name {} bus
    if {$current ne {} && ($pin eq {} || $bus ne [lindex $current 0] || $layer ne [lindex $current 1])} {
      lappend rows [list $edge {*}$current]
      set current {}
    }
    if {$pin eq {}} {
      break
    }
    if {$current eq {}} {
      set current [list $bus $layer {}]
    }
    lset current 2 [concat [lindex $current 2] [list $pin]]
  }
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# a run's name: a bus gives its index range, from the first pin along the edge to the last
proc run_name {bus members} {
  set indexes {}
  foreach pin $members {
    if {[regexp {\[(\d+)\]$} [lindex $pin 0] -> index]} {
      lappend indexes $index
    }
  }
  if {[llength $indexes] == 0} {
    return $bus
  }
  set first [lindex $indexes 0]
  set last [lindex $indexes end]
  set sorted [lsort -integer $indexes]
  if {[lindex $sorted end] - [lindex $sorted 0] + 1 == [llength $indexes]} {
    return [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]"}]
  }
  return "$bus ([llength $indexes] bits)"
}

set out [open $output w]
puts $out ".. Written by scripts/pin_table.tcl from the routed DEF of run $run (make pin-table). Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Edge Pins Count Layer "From (um)" "To (um)" "Pitch (um)"} {
  puts $out "   [expr {$title eq "Edge" ? "* -" : "  -"}] $title"
}
foreach row $rows {
  lassign $row edge bus layer members
  set along [expr {$edge in {west east "notch, west side"} ? 3 : 2}]
  set first [lindex $members 0 $along]
  set last [lindex $members end $along]
  set count [llength $members]
  set pitch [expr {$count > 1 ? [um [expr {abs($last - $first) / ($count - 1)}]] : "-"}]
  puts $out "   * - $edge"
  puts $out "     - ``[run_name $bus $members]``"
  puts $out "     - $count"
  puts $out "     - $layer"
  puts $out "     - [um $first]"
  puts $out "     - [um $last]"
  puts $out "     - $pitch"
}

close $out

# Supply pins on the top layer, where the bumps connect: every strap by its centre.
set top_layer M9
set out [open $supply_output w]
puts $out ".. Written by scripts/pin_table.tcl from the routed DEF of run $run (make pin-table). Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Net Layer Straps "Width (um)" "Strap centres, x (um)" "From y to y (um)"} {
  puts $out "   [expr {$title eq "Net" ? "* -" : "  -"}] $title"
}
foreach net {VDD VSS} {
  if {![dict exists $supplies [list $net $top_layer]]} {
    error "no $net pin on $top_layer in $def"
  }
  set boxes [dict get $supplies [list $net $top_layer]]
  set centres [lsort -real -unique [lmap box $boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2.0} }]]
  set widths [lsort -unique [lmap box $boxes { um [expr {[lindex $box 2] - [lindex $box 0]}] }]]
  set bottoms [lsort -unique [lmap box $boxes { um [lindex $box 1] }]]
  set tops [lsort -unique [lmap box $boxes { um [lindex $box 3] }]]
  puts $out "   * - $net"
  puts $out "     - $top_layer"
  puts $out "     - [llength $centres]"
  puts $out "     - [join $widths {, }]"
  puts $out "     - [join [lmap centre $centres { format %.2f [expr {$centre / double($dbu)}] }] {, }]"
  puts $out "     - [join $bottoms {, }] to [join $tops {, }]"
}
close $out
puts "pin table: [llength $pins] pins in [llength $rows] rows, written to $output and $supply_output"
