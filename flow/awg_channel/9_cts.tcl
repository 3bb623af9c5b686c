source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

load_stage_corners 8_place

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers
# that exchange data with them, so their clock pins are taken off the net now and put on the register
# tree's leaves afterwards.
set srams [instances_of $sram_masters]
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set sram_net([$sram getName]) [$pin getNet]
  $pin disconnect
}

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size

# The register tree's nets below each SRAM's own clock net, through tree buffers only, so that no SRAM
# lands behind a clock gate. Each net keeps its driver, its parent net and whether it reaches registers.
proc tree_below {root buffers} {
  set found [dict create $root {driver {} parent {} leaf 0}]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[[$sink getMTerm] getName] eq "CLK"} {
        dict set found $net leaf 1
      }
      if {[$sink isInputSignal] && [lsearch -exact $buffers [[$inst getMaster] getName]] >= 0} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL" && ![dict exists $found $child]} {
          dict set found $child [dict create driver $inst parent $net leaf 0]
          lappend pending $child
        }
      }
    }
  }
  return $found
}

# An SRAM's clock pin loads as much as fifty registers, and its inputs need 50 ps of hold against about
# 300 ps of setup slack. Each SRAM therefore gets a buffer of its own, fed a few levels above the leaf that
# stands nearest its clock pin, which clocks it earlier than its registers.
set block [ord::get_db_block]
set index 0
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set tree [tree_below $sram_net([$sram getName]) $cts_buffers]
  lassign [iterm_centre $pin] x y
  set best ""
  set best_distance 1e18
  dict for {net info} $tree {
    set driver [dict get $info driver]
    if {![dict get $info leaf] || $driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [$sram getName]"
  }
  set feed $best
  set below $best
  for {set level 0} {$level < $sram_clock_levels_up && [dict get $tree $feed parent] ne ""} {incr level} {
    set below $feed
    set feed [dict get $tree $feed parent]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # The buffer stands beside the tree buffer that the feed net drives on the way to the SRAM, so that the
  # long wire to the SRAM hangs on the buffer's own net. Placed at the SRAM, that wire loaded the tree's
  # upper levels and slowed every register.
  lassign [[dict get $tree $below driver] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %d levels above the nearest leaf" \
    [$sram getName] [$buffer getName] [$feed getName] $level]
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints_again estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -min

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 9_cts
report_clock_skew > $build_dir/reports/9_cts.skew.txt
report_clock_latency -include_internal_latency >> $build_dir/reports/9_cts.skew.txt

save_stage 9_cts
