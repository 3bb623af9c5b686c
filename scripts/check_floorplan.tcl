# usage: tclsh scripts/check_floorplan.tcl LEVEL PLACED_DEF
# Holds a placed layout to the floorplan and scan targets in flow/LEVEL/settings.tcl, with the LEF views
# named by CELL_LEFS, MACRO_LEFS and CHANNEL_LEF, and a hardened block's contents from CHANNEL_DEF.
# Exits 1 when a check fails or cannot be made.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/check_floorplan.tcl LEVEL PLACED_DEF"
  exit 1
}
lassign $argv level def_file
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$level
}
source flow/$level/settings.tcl

set failures 0
proc verdict {name passed detail} {
  puts [format "%-12s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::$name]} {
    verdict settings 0 "flow/$::level/settings.tcl sets no $name"
    puts "floorplan check: FAIL"
    exit 1
  }
  return [set ::$name]
}

# masters: size, class and signal pins of every LEF named
proc read_lef {file} {
  set in [open $file]
  set master ""
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1]; dict set ::masters $master class "" }
      CLASS { if {$master ne ""} { dict set ::masters $master class [lindex $words 1] } }
      SIZE { if {$master ne ""} { dict set ::masters $master size [list [lindex $words 1] [lindex $words 3]] } }
      END { if {[lindex $words 1] eq $master} { set master "" } }
    }
  }
  close $in
}

# the parts of a DEF that the checks need
proc read_def {file} {
  set design [dict create units 1000 die {} components {} pins {} nets {} terms {}]
  set in [open $file]
  set text [read $in]
  close $in
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  dict set design units $units
  if {[regexp {DIEAREA ([^;]*);} $text -> points]} {
    dict set design die [lmap value [regexp -all -inline {\-?\d+} $points] { expr {double($value) / $units} }]
  }
  foreach {section body} [list COMPONENTS [section $text COMPONENTS] PINS [section $text PINS] NETS [section $text NETS]] {
    foreach entry [split $body ";"] {
      set entry [string trim $entry]
      if {![string match "- *" $entry]} {
        continue
      }
      set words [regexp -all -inline {\S+} $entry]
      set name [string map {\\ {}} [lindex $words 1]]
      switch $section {
        COMPONENTS {
          set placed {}
          regexp {\+ (?:PLACED|FIXED|COVER) \( (\-?\d+) (\-?\d+) \) (\S+)} $entry -> x y orient
          if {[info exists orient]} {
            set placed [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
            unset orient
          }
          dict set design components $name [list [lindex $words 2] $placed]
        }
        PINS {
          set layer ""
          set box {}
          if {[regexp {\+ LAYER (\S+) \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)} $entry -> layer x1 y1 x2 y2]
              && [regexp {\+ (?:PLACED|FIXED|COVER) \( (\-?\d+) (\-?\d+) \) (\S+)} $entry -> x y orient]} {
            set box [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
              expr {double($value) / $units}
            }]
          }
          dict set design pins $name [list $layer $box]
        }
        NETS {
          set terms {}
          foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $entry "+"] 0]] {
            lappend terms [list [string map {\\ {}} $inst] [string map {\\ {}} $pin]]
          }
          set layers [lsort -unique [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $entry]]
          dict set design nets $name [list $terms [lmap {word layer} $layers { set layer }]]
          foreach term $terms {
            dict set design terms $term $name
          }
        }
      }
    }
  }
  return $design
}

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < $start} {
    return ""
  }
  return [string range $text $start $end]
}

proc master_area {master} {
  lassign [dict get $::masters $master size] width height
  expr {$width * $height}
}

proc polygon_area {points} {
  if {[llength $points] == 4} {
    lassign $points x1 y1 x2 y2
    set points [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
  }
  set sum 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
                        - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($sum) / 2.0}
}

# standard-cell and SRAM area, a hardened block counted by its own contents
proc flat_area {design} {
  set area 0.0
  dict for {name component} [dict get $design components] {
    set master [lindex $component 0]
    if {![dict exists $::masters $master]} {
      error "no LEF for $master"
    }
    if {[dict exists $::blocks $master]} {
      set area [expr {$area + [dict get $::blocks $master area]}]
    } else {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# one scan chain, from a port or a block's input pin to the named output, counting flops. The placement puts
# port buffers and repair buffers on chain nets, so each hop looks through buffers and inverters.
proc trace_chain {design start_net end_port} {
  set nets [dict get $design nets]
  set loads [dict get $design terms]
  set components [dict get $design components]
  set net $start_net
  set length 0
  set seen [dict create]
  while {1} {
    if {[dict exists $seen $net]} {
      error "chain to $end_port loops at net $net"
    }
    dict set seen $net 1

    set next {}
    set ended 0
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach term [lindex [dict get $nets $current] 0] {
        lassign $term inst pin
        if {$inst eq "PIN"} {
          if {$pin eq $end_port} {
            set ended 1
          }
          continue
        }
        set master [lindex [dict get $components $inst] 0]
        if {$pin eq "SI" && [string match SDF* $master]} {
          lappend next [list $inst QN] 1
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend next [list $inst Q] 0
        } elseif {[dict exists $::blocks $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          if {![dict exists $::blocks $master chains]} {
            error "chain to $end_port enters $inst, whose own chains were not traced"
          }
          lappend next [list $inst "scan_out\[$bit\]"] [lindex [dict get $::blocks $master chains] $bit]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && [dict exists $loads [list $inst Y]]} {
          lappend pending [dict get $loads [list $inst Y]]
        }
      }
    }

    if {[llength $next] > 2 || ([llength $next] && $ended)} {
      error "chain to $end_port branches at net $net"
    }
    if {$ended} {
      return $length
    }
    if {[llength $next] == 0 || ![dict exists $loads [lindex $next 0]]} {
      error "chain to $end_port stops at net $net"
    }
    incr length [lindex $next 1]
    set net [dict get $loads [lindex $next 0]]
  }
}

proc chain_lengths {design count} {
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [list PIN "scan_in\[$chain\]"]
    if {![dict exists $design terms $port]} {
      error "no net on scan_in\[$chain\]"
    }
    lappend lengths [trace_chain $design [dict get $design terms $port] "scan_out\[$chain\]"]
  }
  return $lengths
}

set masters [dict create]
set blocks [dict create]
foreach variable {CELL_LEFS MACRO_LEFS CHANNEL_LEF} {
  if {[info exists ::env($variable)]} {
    foreach file $::env($variable) {
      if {![file exists $file]} {
        verdict views 0 "$file is missing"
        continue
      }
      read_lef $file
    }
  }
}

# a hardened block's flat area and chain lengths, from its own placed DEF
if {[info exists channel_master] && [dict exists $masters $channel_master]} {
  if {![info exists ::env(CHANNEL_DEF)] || ![file exists $::env(CHANNEL_DEF)]} {
    verdict views 0 "no placed DEF of $channel_master (CHANNEL_DEF)"
  } else {
    set block [read_def $::env(CHANNEL_DEF)]
    dict set blocks $channel_master area [flat_area $block]
    if {[catch {dict set blocks $channel_master chains [chain_lengths $block [setting scan_chains]]} message]} {
      verdict views 0 "$channel_master: $message"
    }
  }
}

if {![file exists $def_file]} {
  verdict layout 0 "$def_file is missing"
  puts "floorplan check: FAIL"
  exit 1
}
set design [read_def $def_file]
set die [dict get $design die]
set xs [lmap {x y} $die { set x }]
set ys [lmap {x y} $die { set y }]
set die_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# utilization of the core
if {[catch {
  set area [flat_area $design]
  set utilization [expr {100.0 * $area / [polygon_area $die]}]
  set target [setting util_target]
  set tolerance [setting util_tolerance]
  verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2, target %.1f%% +- %.1f" $utilization [polygon_area $die] $target $tolerance]
} message]} {
  verdict utilization 0 $message
}

# macro keep-outs and orientations
set orientation_names {N R0 FN MY S R180 FS MX E R270 W R90 FE MX90 FW MY90}
set keepout_x [expr {[info exists channel_keepout_x] ? $channel_keepout_x : [setting macro_keepout]}]
set keepout_y [expr {[info exists channel_keepout_y] ? $channel_keepout_y : [setting macro_keepout]}]
set macros {}
set cells {}
dict for {name component} [dict get $design components] {
  lassign $component master placed
  if {$placed eq ""} {
    verdict placement 0 "$name is not placed"
    continue
  }
  lassign $placed x y orient
  lassign [dict get $masters $master size] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  if {[dict get $masters $master class] eq "BLOCK"} {
    lappend macros [list $name $box [dict get $orientation_names $orient]]
  } else {
    lappend cells [list $name $box]
  }
}
set intruders 0
set example ""
foreach macro $macros {
  lassign [lindex $macro 1] mx1 my1 mx2 my2
  set mx1 [expr {$mx1 - $keepout_x + 1e-4}]
  set my1 [expr {$my1 - $keepout_y + 1e-4}]
  set mx2 [expr {$mx2 + $keepout_x - 1e-4}]
  set my2 [expr {$my2 + $keepout_y - 1e-4}]
  foreach cell $cells {
    lassign [lindex $cell 1] cx1 cy1 cx2 cy2
    if {$cx1 < $mx2 && $cx2 > $mx1 && $cy1 < $my2 && $cy2 > $my1} {
      incr intruders
      set example "[lindex $cell 0] by [lindex $macro 0]"
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells in their keep-outs $example"

set wrong {}
foreach macro $macros {
  lassign $macro name box orient
  set allowed ""
  foreach {pattern orients} [setting macro_orient] {
    if {[string match $pattern $name]} {
      set allowed $orients
      break
    }
  }
  if {[lsearch -exact $allowed $orient] < 0} {
    lappend wrong "$name $orient"
  }
}
verdict orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros"}]

# pin sides, with the notch's inner edges where the die is an L
lassign $die_box die_x1 die_y1 die_x2 die_y2
set notch {}
foreach {x y} $die {
  if {$x > $die_x1 && $x < $die_x2 && $y > $die_y1 && $y < $die_y2} {
    set notch [list $x $y]
  }
}
proc pin_side {box} {
  global die_x1 die_y1 die_x2 die_y2 notch
  lassign $box x1 y1 x2 y2
  set sides {}
  if {abs($x1 - $die_x1) < 1e-3} { lappend sides W }
  if {abs($x2 - $die_x2) < 1e-3} { lappend sides E }
  if {abs($y1 - $die_y1) < 1e-3} { lappend sides S }
  if {abs($y2 - $die_y2) < 1e-3} { lappend sides N }
  if {[llength $notch] == 2} {
    lassign $notch nx ny
    if {(abs($x2 - $nx) < 1e-3 && $y1 >= $ny) || (abs($y2 - $ny) < 1e-3 && $x1 >= $nx)} {
      lappend sides notch
    }
  }
  return $sides
}
set misplaced {}
set pin_count 0
set top_layer_number [string range [setting route_layer_max] 1 end]
set bottom_layer_number [string range [setting route_layer_min] 1 end]
set high_pins {}
dict for {name pin} [dict get $design pins] {
  lassign $pin layer box
  if {$layer eq "" || [regexp {^(VDD|VSS)} $name]} {
    continue
  }
  incr pin_count
  set planned ""
  foreach {pattern side} [setting pin_sides] {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {[lsearch -exact [pin_side $box] $planned] < 0} {
    lappend misplaced "$name on [join [pin_side $box] /] not $planned"
  }
  set number [string range $layer 1 end]
  if {$number > $top_layer_number || $number < $bottom_layer_number} {
    lappend high_pins "$name on $layer"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off side: [lrange $misplaced 0 4]" : "$pin_count pins on their sides"}]

# output buffers: each port named is driven by a standard cell of the level, and one on the south edge
# by a cell under the macro row, within reach of its pin
if {[info exists buffered_outputs]} {
  set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 1 }]]
  set unbuffered {}
  set checked 0
  dict for {name pin} [dict get $design pins] {
    set matched 0
    foreach pattern $buffered_outputs {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr checked
    set drivers {}
    if {[dict exists $design terms [list PIN $name]]} {
      set net [dict get $design terms [list PIN $name]]
      foreach term [lindex [dict get $design nets $net] 0] {
        if {[lindex $term 0] ne "PIN"} {
          lappend drivers [lindex $term 0]
        }
      }
    }
    if {[llength $drivers] != 1} {
      lappend unbuffered "$name has [llength $drivers] cells on its net"
      continue
    }
    set driver [lindex $drivers 0]
    lassign [dict get $design components $driver] master placed
    if {[dict get $masters $master class] eq "BLOCK"} {
      lappend unbuffered "$name is driven by $driver"
      continue
    }
    if {[lsearch -exact [pin_side [lindex $pin 1]] S] >= 0} {
      lassign $placed x y
      lassign [dict get $masters $master size] width height
      set offset [expr {abs($x + $width / 2.0 - ([lindex $pin 1 0] + [lindex $pin 1 2]) / 2.0)}]
      if {$y + $height > $row_bottom + 1e-4 || $offset > [setting port_buffer_reach]} {
        lappend unbuffered [format "%s buffer %s at (%.3f, %.3f)" $name $driver $x $y]
      }
    }
  }
  verdict buffers [expr {$checked > 0 && [llength $unbuffered] == 0}] \
    [expr {[llength $unbuffered] ? "[llength $unbuffered] of $checked: [lrange $unbuffered 0 2]" : "$checked outputs, each by a buffer in place"}]
}

# routing layers: the flow's settings, pins and any signal wires
set layer_faults $high_pins
foreach variable {signal_layers clock_layers} {
  regexp {M(\d+)-M(\d+)} [setting $variable] -> low high
  if {$low < $bottom_layer_number || $high > $top_layer_number} {
    lappend layer_faults "$variable [set $variable]"
  }
}
dict for {net entry} [dict get $design nets] {
  foreach layer [lindex $entry 1] {
    set number [string range $layer 1 end]
    if {$number > $top_layer_number || $number < $bottom_layer_number} {
      lappend layer_faults "$net on $layer"
    }
  }
}
verdict layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [lrange $layer_faults 0 4] : "signals within [setting route_layer_min] to [setting route_layer_max]"}]

# scan chains
if {[catch {
  set lengths [chain_lengths $design [setting scan_chains]]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  verdict scan [expr {$longest > 0 && $spread <= [setting scan_balance_pct]}] \
    [format "%d chains of %d to %d flops, %.1f%% apart (limit %.1f%%)" [llength $lengths] $shortest $longest $spread [setting scan_balance_pct]]
} message]} {
  verdict scan 0 $message
}

puts "floorplan check: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
