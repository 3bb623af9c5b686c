if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/ir_drop_summary.tcl CHANNEL_RESULT TOP_RESULT"
  exit 1
}

# The drops of the two levels add, so the 3% limit of each rail is shared out: 1% from the channel's pins to
# its cells, and 2% from the bumps to the channel pins and the top's own cells.
set limit 3.0
set shares {1.0 2.0}

set results {}
foreach file $argv {
  if {![file exists $file]} {
    puts "ir drop: FAIL (no result $file)"
    exit 1
  }
  set in [open $file]
  set result [dict create {*}[read $in]]
  close $in
  foreach key {level power VDD VSS supply activity} {
    if {![dict exists $result $key]} {
      puts "ir drop: FAIL (no $key in $file)"
      exit 1
    }
  }
  lappend results $result
}
lassign $results channel top
set supply [dict get $top supply]

set problems {}
puts [format "%-5s %-14s %10s %9s %9s" rail level "drop (mV)" "drop (%)" "limit (%)"]
foreach rail {VDD VSS} {
  set sum 0.0
  foreach result $results share $shares {
    set millivolts [dict get $result $rail]
    set percent [expr {100.0 * $millivolts / 1000.0 / $supply}]
    set sum [expr {$sum + $percent}]
    puts [format "%-5s %-14s %10.2f %9.2f %9.1f" $rail [dict get $result level] $millivolts $percent $share]
    if {$percent > $share} {
      lappend problems [format "%s %s %.2f%% over %.1f%%" $rail [dict get $result level] $percent $share]
    }
  }
  puts [format "%-5s %-14s %10.2f %9.2f %9.1f" $rail "both levels" [expr {$sum * $supply * 10.0}] $sum $limit]
  if {$sum > $limit} {
    lappend problems [format "%s both levels %.2f%% over %.1f%%" $rail $sum $limit]
  }
}

puts [format "\nPower at TT and %.2f V: %.2f mW a channel, with its SRAMs at their stated power, and %.2f mW in all.\
  Signal pins switch %.2f times a cycle." $supply [expr {1000 * [dict get $channel power]}] \
  [expr {1000 * [dict get $top power]}] [dict get $top activity]]
if {[llength $problems] == 0} {
  puts "ir drop: PASS"
} else {
  puts "ir drop: FAIL ([join $problems {; }])"
  exit 1
}
