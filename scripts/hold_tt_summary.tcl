if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/hold_tt_summary.tcl RESULT_DIR MODES"
  exit 1
}
lassign $argv dir modes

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
  return [lrange $lines 0 end-1]
}

set problems {}
set rows {}
set failing {}
foreach mode $modes {
  # the flat session's own result: parasitics on every loaded net, and an SDC that matched
  if {[catch {read_result [file join $dir $mode.flat.txt]} lines]} {
    lappend problems $lines
    continue
  }
  foreach line $lines {
    switch -- [lindex $line 0] {
      unannotated {
        if {[lindex $line 1] > 0} {
          lappend problems "$mode: [lindex $line 1] loaded nets without parasitics"
        }
      }
      sdc {
        lappend problems "$mode: [lindex $line 1]"
      }
    }
  }

  if {[catch {read_result [file join $dir $mode.txt]} lines]} {
    lappend problems $lines
    continue
  }
  set figures [dict create]
  foreach line $lines {
    set key [lindex $line 0]
    if {$key eq "path"} {
      lappend failing [list $mode {*}[lrange $line 1 end]]
    } elseif {$key eq "run"} {
      continue
    } elseif {$key in {endpoints violating worst}} {
      dict set figures $key [lindex $line 1]
    } else {
      lappend problems "$mode: unparsed line: $line"
    }
  }
  foreach key {endpoints violating worst} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      lappend problems "$mode: no figure for $key"
      dict set figures $key nan
    }
  }
  lappend rows [list $mode [dict get $figures endpoints] [dict get $figures worst] [dict get $figures violating]]
  if {[dict get $figures endpoints] eq "nan" || [dict get $figures endpoints] == 0} {
    lappend problems "$mode: no hold endpoints"
  } elseif {[dict get $figures violating] ne "nan" && [dict get $figures violating] > 0} {
    lappend problems [format "%s: %d endpoints below 0, worst %.1f ps" $mode [dict get $figures violating] \
      [dict get $figures worst]]
  } elseif {[dict get $figures worst] ne "nan" && [dict get $figures worst] < 0} {
    lappend problems [format "%s: worst hold slack %.1f ps" $mode [dict get $figures worst]]
  }
}

puts "hold at TT, flat across both levels"
puts [format "%-6s %10s %10s %10s" mode endpoints "WNS (ps)" violating]
foreach row $rows {
  lassign $row mode endpoints worst violating
  if {[string is double -strict $worst]} {
    set worst [format %.1f $worst]
  }
  puts [format "%-6s %10s %10s %10s" $mode $endpoints $worst $violating]
}
if {[llength $failing] > 0} {
  puts "\nworst endpoints below 0"
  foreach path [lrange $failing 0 9] {
    lassign $path mode slack from to
    puts [format "%-6s %8.1f  %s -> %s" $mode $slack $from $to]
  }
}

if {[llength $problems] == 0} {
  puts "\nhold at TT: PASS"
} else {
  puts "\nhold at TT: FAIL ([join [lrange $problems 0 5] {; }][expr {[llength $problems] > 6 ? {; ...} : {}}])"
  exit 1
}
