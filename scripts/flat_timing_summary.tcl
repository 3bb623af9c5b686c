if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/flat_timing_summary.tcl RESULT_DIR MODES CORNERS"
  exit 1
}
lassign $argv dir modes corners

set problems {}
set groups {}
set crossings {}
set clocks {}
set srams {}
set insertion_limit 380.0
set insertion_cfg 450.0
set skew_limit 60.0
set sdc {}
foreach mode $modes {
  foreach corner $corners {
    set file [file join $dir ${mode}_[string tolower $corner].txt]
    if {![file exists $file]} {
      lappend problems "no result for $mode at $corner"
      continue
    }
    set in [open $file]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    if {[lindex $lines end] ne "complete"} {
      lappend problems "the $mode run at $corner stopped early"
    }
    foreach line $lines {
      switch -- [lindex $line 0] {
        unannotated {
          if {[lindex $line 1] > 0} {
            lappend problems "$mode $corner: [lindex $line 1] loaded nets without parasitics ([lindex $line 2])"
          }
        }
        sdc {
          lappend sdc "$mode: [lindex $line 1]"
        }
        group {
          lassign $line - check group wns tns failing
          lappend groups [list $mode $corner $check $group $wns $tns $failing]
          if {$wns < 0} {
            lappend problems [format "%s %s %s %s %.1f ps" $check $mode $corner $group $wns]
          }
        }
        clock {
          lassign $line - clock count insertion skew
          lappend clocks [list $mode $corner $clock $count $insertion $skew]
          set limit [expr {$clock eq "cfg_clk" ? $insertion_cfg : $insertion_limit}]
          if {$insertion > $limit} {
            lappend problems [format "%s %s %s insertion %.0f ps over %.0f" $mode $corner $clock $insertion $limit]
          }
          if {$skew > $skew_limit} {
            lappend problems [format "%s %s %s skew %.0f ps over %.0f" $mode $corner $clock $skew $skew_limit]
          }
        }
        sram {
          lassign $line - clock count earliest latest
          lappend srams [list $mode $corner $clock $count $earliest $latest]
        }
        crossing {
          lassign $line - check slack from to
          dict lappend crossings [list $mode $corner $check] [list $slack $from $to]
        }
        run - level - complete {
        }
        default {
          lappend problems "$mode $corner: an unknown result line ([lindex $line 0])"
        }
      }
    }
  }
}

puts [format "%-6s %-6s %-6s %-14s %10s %12s %8s" mode corner check group "WNS (ps)" "TNS (ps)" failing]
foreach row $groups {
  lassign $row mode corner check group wns tns failing
  puts [format "%-6s %-6s %-6s %-14s %10.1f %12.1f %8d" $mode $corner $check $group $wns $tns $failing]
}

puts "\nclock latency at the registers, flat across both levels (ps)"
puts [format "%-6s %-6s %-12s %10s %10s %8s" mode corner clock registers insertion skew]
foreach row $clocks {
  puts [format "%-6s %-6s %-12s %10d %10.1f %8.1f" {*}$row]
}

puts "\nSRAM clock pins, clocked early on purpose, against the registers' mean arrival (ps)"
puts [format "%-6s %-6s %-12s %10s %10s %10s" mode corner clock srams earliest latest]
foreach row $srams {
  puts [format "%-6s %-6s %-12s %10d %10.1f %10.1f" {*}$row]
}

puts "\nworst paths across the channel boundary"
dict for {key paths} $crossings {
  foreach path [lrange $paths 0 2] {
    lassign $path slack from to
    puts [format "%-6s %-6s %-6s %8.1f  %s -> %s" {*}$key $slack $from $to]
  }
}

set sdc [lsort -unique $sdc]
if {[llength $sdc] > 0} {
  puts "\nSDC commands that match nothing on the flat netlist"
  foreach line $sdc {
    puts "  $line"
  }
  lappend problems "[llength $sdc] SDC messages"
}

if {[llength $problems] == 0} {
  puts "\nflat timing: PASS"
} else {
  puts "\nflat timing: FAIL ([join [lrange $problems 0 5] {; }][expr {[llength $problems] > 6 ? {; ...} : {}}])"
  exit 1
}
