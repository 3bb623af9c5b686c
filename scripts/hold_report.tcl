if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/hold_report.tcl CHANNEL_CENSUS TOP_CENSUS FLAT_RESULT_DIR CORNERS"
  exit 1
}
lassign $argv channel_file top_file flat_dir corners
set budget_pct 7.0

proc read_lines {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[lindex $lines end] ne "complete"} {
    error "$file is incomplete"
  }
  return [lrange $lines 0 end-1]
}

proc read_census {file} {
  set census [dict create]
  foreach line [read_lines $file] {
    dict set census [lindex $line 0] [lindex $line 1]
  }
  return $census
}

set problems {}
if {[catch {
  set channel [read_census $channel_file]
  set top [read_census $top_file]
} message]} {
  puts "hold report: FAIL ($message)"
  exit 1
}
set channel_level [dict get $channel level]
set top_level [dict get $top level]
set copies [dict get $top channels]

# worst hold slack of each level at each corner, over both modes of the flat timing
set wns [dict create]
foreach corner $corners {
  set files [glob -nocomplain [file join $flat_dir *_[string tolower $corner].txt]]
  if {[llength $files] == 0} {
    lappend problems "no flat timing at $corner"
  }
  foreach file $files {
    if {[catch {read_lines $file} lines]} {
      lappend problems $lines
      continue
    }
    foreach line $lines {
      if {[lrange $line 0 1] ne {level hold}} {
        continue
      }
      lassign $line - - level slack endpoint
      set key [list $level $corner]
      if {![dict exists $wns $key] || $slack < [lindex [dict get $wns $key] 0]} {
        dict set wns $key [list $slack $endpoint]
      }
    }
  }
}

# rows: one channel, the top's own cells, and the design with every channel copy
proc row {name census levels} {
  list $name [dict get $census hold] [dict get $census delay] \
    [expr {[dict get $census hold_area] + [dict get $census delay_area]}] [dict get $census cell_area] $levels
}
set rows [list [row $channel_level $channel [list $channel_level]] [row "$top_level (own cells)" $top [list $top_level]]]
lassign [lindex $rows 0] - channel_hold channel_delay channel_fix channel_cells
lassign [lindex $rows 1] - top_hold top_delay top_fix top_cells
lappend rows [list "design ($copies channels)" [expr {$top_hold + $copies * $channel_hold}] \
  [expr {$top_delay + $copies * $channel_delay}] [expr {$top_fix + $copies * $channel_fix}] \
  [expr {$top_cells + $copies * $channel_cells}] [list $channel_level $top_level]]

puts [format "%-26s %6s %6s %10s %11s %7s %9s  %s" level hold delay "fix (um2)" "cells (um2)" share budget \
  [join [lmap corner $corners { format "%9s" "WNS $corner" }] " "]]
set verdicts {}
foreach row $rows {
  lassign $row name hold delay fix cells levels
  set share [expr {100.0 * $fix / $cells}]
  set budget [expr {$budget_pct / 100.0 * $cells}]
  set reasons {}
  if {$share >= $budget_pct} {
    lappend reasons [format "hold fixes %.2f%% of the cell area" $share]
  }
  set figures {}
  foreach corner $corners {
    set worst ""
    foreach level $levels {
      if {![dict exists $wns [list $level $corner]]} {
        set worst none
        break
      }
      set slack [lindex [dict get $wns [list $level $corner]] 0]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "none"} {
      lappend figures [format "%9s" none]
      lappend reasons "no hold slack at $corner"
    } else {
      lappend figures [format "%9.1f" $worst]
      if {$worst < 0} {
        lappend reasons [format "hold %.1f ps at %s" $worst $corner]
      }
    }
  }
  puts [format "%-26s %6d %6d %10.2f %11.1f %6.2f%% %9.2f  %s" $name $hold $delay $fix $cells $share $budget \
    [join $figures " "]]
  lappend verdicts [list $name $reasons]
}

puts "\nThe hold-fix area is that of the hold repair's buffers (hold*) and of any other delay cell (HB*, DLY*).\
  Its budget is $budget_pct% of the standard-cell area, without taps, fill and decap cells.\
  Slack is in ps, the worst of both modes, from the flat timing."
foreach level [list $channel_level $top_level] {
  foreach corner $corners {
    if {[dict exists $wns [list $level $corner]]} {
      lassign [dict get $wns [list $level $corner]] slack endpoint
      puts [format "worst hold in %-12s at %s: %8.1f ps at %s" $level $corner $slack $endpoint]
    }
  }
}
foreach census [list $channel $top] {
  if {[dict size [dict get $census delay_names]] > 0} {
    puts "delay cells in [dict get $census level] by name: [dict get $census delay_names]"
  }
}

puts ""
foreach verdict $verdicts {
  lassign $verdict name reasons
  if {[llength $reasons] == 0} {
    puts [format "%-26s pass" $name]
  } else {
    puts [format "%-26s FAIL (%s)" $name [join $reasons ", "]]
    lappend problems $name
  }
}
if {[llength $problems] == 0} {
  puts "hold report: PASS"
} else {
  puts "hold report: FAIL ([join $problems {; }])"
  exit 1
}
