if {[llength $argv] != 5} {
  puts stderr "usage: tclsh scripts/hold_report.tcl CHANNEL_CENSUS TOP_CENSUS FLAT_RESULT_DIR CORNERS CLASS_DIR"
  exit 1
}
lassign $argv channel_file top_file flat_dir corners class_dir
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

# hold-fix cells by endpoint class, for each level at each corner
set classes [dict create]
foreach level [list $channel_level $top_level] census [list $channel $top] {
  foreach corner $corners {
    set file [file join $class_dir ${level}_[string tolower $corner].txt]
    if {[catch {read_lines $file} lines]} {
      lappend problems $lines
      continue
    }
    set found [dict create]
    set total 0
    foreach line $lines {
      switch [lindex $line 0] {
        buffers {
          set total [lindex $line 1]
        }
        class {
          lassign $line - name count area slack
          dict set found $name [list $count $area $slack]
        }
      }
    }
    set classed [tcl::mathop::+ 0 {*}[lmap figures [dict values $found] { lindex $figures 0 }]]
    set expected [expr {[dict get $census hold] + [dict get $census delay]}]
    if {$classed != $total} {
      lappend problems "$level at $corner: classes sum to $classed of $total hold-fix cells"
    }
    if {$total != $expected} {
      lappend problems "$level at $corner: $total hold-fix cells classed against $expected in the census"
    }
    dict set classes $level $corner $found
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

# one table a corner: count, area, share of the level's cell area and the worst hold slack through the class
proc class_figures {classes level corner name} {
  if {![dict exists $classes $level $corner $name]} {
    return {0 0.0 ""}
  }
  dict get $classes $level $corner $name
}
proc slack_text {slack} {
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}
foreach corner $corners {
  set names [dict create]
  foreach level [list $channel_level $top_level] {
    if {[dict exists $classes $level $corner]} {
      dict for {name figures} [dict get $classes $level $corner] {
        dict set names $name 1
      }
    }
  }
  set order {}
  foreach name [dict keys $names] {
    lassign [class_figures $classes $channel_level $corner $name] - channel_area
    lassign [class_figures $classes $top_level $corner $name] - top_area
    lappend order [list $name [expr {$top_area + $copies * $channel_area}]]
  }
  puts "\nhold-fix cells by endpoint class at $corner (area in um2, share of the level's cell area, worst slack in ps)"
  puts [format "%-28s %-29s   %-29s   %-22s" "" $channel_level "$top_level (own cells)" "design ($copies channels)"]
  puts [format "%-28s %6s %7s %6s %7s   %6s %7s %6s %7s   %6s %8s %6s" class \
    cells um2 share slack cells um2 share slack cells um2 share]
  set sums [dict create]
  foreach item [lsort -real -decreasing -index 1 $order] {
    set name [lindex $item 0]
    lassign [class_figures $classes $channel_level $corner $name] channel_count channel_area channel_slack
    lassign [class_figures $classes $top_level $corner $name] top_count top_area top_slack
    set design_count [expr {$top_count + $copies * $channel_count}]
    set design_area [expr {$top_area + $copies * $channel_area}]
    puts [format "%-28s %6d %7.2f %5.2f%% %7s   %6d %7.2f %5.2f%% %7s   %6d %8.2f %5.2f%%" $name \
      $channel_count $channel_area [expr {100.0 * $channel_area / $channel_cells}] [slack_text $channel_slack] \
      $top_count $top_area [expr {100.0 * $top_area / $top_cells}] [slack_text $top_slack] \
      $design_count $design_area [expr {100.0 * $design_area / ($top_cells + $copies * $channel_cells)}]]
    foreach key {channel_count channel_area top_count top_area design_count design_area} {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0) + [set $key]}]
    }
  }
  if {[dict size $sums] > 0} {
    dict with sums {
      puts [format "%-28s %6d %7.2f %5.2f%% %7s   %6d %7.2f %5.2f%% %7s   %6d %8.2f %5.2f%%" "all, against $budget_pct%" \
        $channel_count $channel_area [expr {100.0 * $channel_area / $channel_cells}] "" \
        $top_count $top_area [expr {100.0 * $top_area / $top_cells}] "" \
        $design_count $design_area [expr {100.0 * $design_area / ($top_cells + $copies * $channel_cells)}]]
    }
  }
}
puts "\nA cell's class is that of the worst hold path through it at the corner, with the functional constraints\
  and scan_en free, as the flow's repair times them."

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
