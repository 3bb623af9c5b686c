if {[llength $argv] != 5} {
  puts stderr "usage: tclsh scripts/scan_table.tcl TOP_CHAINS CHANNEL_CHAINS CHANNELS RUN OUTPUT"
  exit 1
}
lassign $argv top_file channel_file channels run output

# chain number to its flops and lockup latches, from a level's stitching report
proc read_chains {file} {
  if {![file exists $file]} {
    error "no chain report $file"
  }
  set chains [dict create]
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)$} $line -> chain count]} {
      set current $chain
      dict set chains $chain [dict create listed $count flops 0 lockups 0]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict with chains $current {
        if {[string match scan_lockup_* $name]} {
          incr lockups
        } else {
          incr flops
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $file: $line"
    }
  }
  close $in
  dict for {chain figures} $chains {
    if {[dict get $figures flops] + [dict get $figures lockups] != [dict get $figures listed]} {
      error "chain $chain of $file lists [dict get $figures listed] cells but names another number"
    }
  }
  return $chains
}

set top [read_chains $top_file]
set channel [read_chains $channel_file]
if {[dict keys $top] ne [dict keys $channel]} {
  error "the levels have different chains"
}

# Each chain runs through the top's segment and then every channel, each of which ends its segment in a
# lockup latch of its own. Latches add no shift cycle.
set out [open $output w]
puts $out ".. Written by scripts/scan_table.tcl from the stitching reports of run $run (make scan-table)."
puts $out "   Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Chain "Top flops" "Top lockup latches" "Flops a channel" "Channel lockup latches" "Shift cycles"} {
  puts $out "   [expr {$title eq "Chain" ? "* -" : "  -"}] $title"
}
set lengths {}
dict for {chain figures} $top {
  set flops [dict get $figures flops]
  set channel_flops [dict get $channel $chain flops]
  set length [expr {$flops + $channels * $channel_flops}]
  lappend lengths $length
  puts $out "   * - $chain"
  puts $out "     - $flops"
  puts $out "     - [dict get $figures lockups]"
  puts $out "     - $channel_flops"
  puts $out "     - $channels"
  puts $out "     - $length"
}
close $out
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan table: %d chains of %d to %d flops (%.1f%% apart), written to %s" [llength $lengths] \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $output]
