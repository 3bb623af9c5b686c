if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/utilization.tcl CHANNEL_CENSUS TOP_CENSUS"
  exit 1
}
set slvt_limit 35.0
set start_target 63.0

proc read_census {file} {
  if {![file exists $file]} {
    error "no census $file"
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[lindex $lines end] ne "complete"} {
    error "census $file is incomplete"
  }
  set census [dict create]
  foreach line [lrange $lines 0 end-1] {
    dict set census [lindex $line 0] [lindex $line 1]
  }
  return $census
}

if {[catch {
  set channel [read_census [lindex $argv 0]]
  set top [read_census [lindex $argv 1]]
} message]} {
  puts "utilization: FAIL ($message)"
  exit 1
}
set problems {}

# contents of each level, a channel counted by its own cells and SRAMs
foreach level {channel top} {
  set census [set $level]
  dict set $level contents [expr {[dict get $census cell_area] + [dict get $census tap_area] + [dict get $census macro_area]}]
  if {[dict get $census unplaced] > 0} {
    lappend problems "[dict get $census unplaced] unplaced instances in [dict get $census level]"
  }
}
set copies [dict get $top channels]
if {$copies == 0} {
  lappend problems "no [dict get $channel level] in [dict get $top level]"
} elseif {abs([dict get $top channel_area] / $copies - [dict get $channel die_area]) > 0.01 * [dict get $channel die_area]} {
  lappend problems "the channel outline at the top differs from the channel's own die"
}

set rows [list \
  [list "[dict get $channel level]" [dict get $channel contents] [dict get $channel die_area] \
    [dict get $channel slvt] [dict get $channel cells]] \
  [list "[dict get $top level] (own cells)" [dict get $top contents] \
    [expr {[dict get $top die_area] - [dict get $top channel_area]}] [dict get $top slvt] [dict get $top cells]] \
  [list "design ($copies channels)" [expr {[dict get $top contents] + $copies * [dict get $channel contents]}] \
    [dict get $top die_area] [expr {[dict get $top slvt] + $copies * [dict get $channel slvt]}] \
    [expr {[dict get $top cells] + $copies * [dict get $channel cells]}]]]

puts [format "%-26s %14s %14s %12s %10s %10s %8s" level "cells+SRAMs" "core (um2)" utilization cells SLVT "SLVT %"]
set worst_slvt 0.0
foreach row $rows {
  lassign $row name contents core slvt cells
  set utilization [expr {100.0 * $contents / $core}]
  set share [expr {100.0 * $slvt / $cells}]
  set worst_slvt [expr {max($worst_slvt, $share)}]
  puts [format "%-26s %14.1f %14.1f %11.1f%% %10d %10d %7.1f%%" $name $contents $core $utilization $cells $slvt $share]
  if {$share > $slvt_limit} {
    lappend problems [format "%s SLVT %.1f%% over %.0f%%" $name $share $slvt_limit]
  }
}
set design_utilization [expr {100.0 * [lindex $rows end 1] / [lindex $rows end 2]}]
puts [format "\nUtilization is reported against the starting target of %.0f%%, which holds at the first placement.\
  Taps count as cells in it, fill and decap cells do not." $start_target]

if {[llength $problems] == 0} {
  puts [format "utilization: PASS (SLVT at most %.1f%% of cells against %.0f%%, design utilization %.1f%%)" \
    $worst_slvt $slvt_limit $design_utilization]
} else {
  puts "utilization: FAIL ([join $problems {; }])"
  exit 1
}
