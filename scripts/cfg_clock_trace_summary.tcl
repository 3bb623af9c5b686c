if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/cfg_clock_trace_summary.tcl RESULT_DIR CORNERS"
  exit 1
}
lassign $argv dir corners

set problems {}
set figures [dict create]

proc read_result {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return $lines
}

# the copy of the SPEF without the scan hop's branch
set hop_file [file join $dir hop.txt]
if {![file exists $hop_file]} {
  lappend problems "no result from the copy of the SPEF"
} else {
  set lines [read_result $hop_file]
  if {[lindex $lines end] ne "complete"} {
    lappend problems "the copy of the SPEF stopped early"
  }
  foreach line $lines {
    dict set figures hop [lindex $line 0] [lrange $line 1 end]
  }
}

# each corner's session
set required {registers derated divider_net hold cfg core cfg_without_hop core_without_hop}
foreach corner $corners {
  set file [file join $dir [string tolower $corner].txt]
  if {![file exists $file]} {
    lappend problems "no result at $corner"
    continue
  }
  set lines [read_result $file]
  if {[lindex $lines end] ne "complete"} {
    lappend problems "the session at $corner stopped early"
    continue
  }
  foreach line $lines {
    set key [lindex $line 0]
    if {$key eq "hold"} {
      dict set figures $corner hold [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set figures $corner $key [lrange $line 1 end]
    }
  }
  foreach key $required {
    if {![dict exists $figures $corner $key]} {
      lappend problems "no $key figure at $corner"
    }
  }
}
foreach key {hop branch} {
  if {![dict exists $figures hop $key]} {
    lappend problems "no $key figure from the copy of the SPEF"
  }
}

if {[llength $problems] > 0} {
  puts "cfg clock trace: FAIL ([join $problems {; }])"
  exit 1
}

proc stage {corner group name} {
  global figures
  return [dict get [dict get $figures $corner $group] $name]
}

# stage table with every derate at 1.0
set first [lindex $corners 0]
lassign [dict get $figures $first registers] - cfg_count - core_count
puts "clock path by stage, means over $cfg_count cfg registers and $core_count core registers, derates 1.0 (ps)"
set header [format "%-30s" stage]
foreach group {cfg core} {
  foreach corner $corners {
    append header [format " %9s" "$group $corner"]
  }
}
puts $header
foreach {name label} {
  core_mux "port and core_clk mux"
  divider_mux "divider's mux"
  divider "divider register, CLK to QN"
  inverter inverter
  cfg_mux "cfg mux"
  buffer "tree buffers"
  wire "wires after the mux"
  pin "clock pin"
  buffer_levels "buffer levels"
} {
  set row [format "%-30s" $label]
  foreach group {cfg core} {
    foreach corner $corners {
      append row [format " %9.1f" [stage $corner $group $name]]
    }
  }
  puts $row
}
set row [format "%-30s" "cfg minus core"]
foreach corner $corners {
  append row [format " %+9.1f" [expr {[stage $corner cfg pin] - [stage $corner core pin]}]]
}
puts $row

# the same sessions with the constraints' derates
puts "\nclock pin with the constraints' derates (ps)"
foreach corner $corners {
  lassign [dict get $figures $corner derated] - cfg - core
  puts [format "%-4s cfg %7.1f  core %7.1f" $corner $cfg $core]
}

# the divider's output net and the start pointer path
puts "\ndivider output net and hold paths from cfg_clk into the units"
foreach corner $corners {
  lassign [dict get $figures $corner divider_net] net - wire - pins - fastest slowest
  puts [format "%-4s %s: wire %.1f fF, pins %s fF, QN falls in %.1f ps (%.1f ps late)" \
    $corner $net [expr {$wire}] $pins $fastest $slowest]
  foreach label {start_pointer worst} {
    if {[dict exists $figures $corner hold $label]} {
      lassign [dict get $figures $corner hold $label] slack from to
      puts [format "%-4s %-13s slack %6.1f  %s -> %s" $corner $label $slack $from $to]
    }
  }
}

# the scan hop's weight
lassign [dict get $figures hop hop] load channel_pin buffers
lassign [dict get $figures hop branch] net fork load_node nodes removed
puts "\nscan hop $load to $channel_pin through [llength $buffers] buffers"
puts "branch of $net from $fork to $load_node: $nodes nodes, $removed fF set to zero"
puts [format "%-4s %12s %12s %12s %16s" corner "cfg with" "cfg without" "hop adds" "cfg minus core"]
foreach corner $corners {
  set with [stage $corner cfg pin]
  set without [stage $corner cfg_without_hop pin]
  set core [stage $corner core_without_hop pin]
  puts [format "%-4s %12.1f %12.1f %12.1f %+16.1f" $corner $with $without [expr {$with - $without}] \
    [expr {$without - $core}]]
}

puts "\ncfg clock trace: PASS"
