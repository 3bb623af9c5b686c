source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

# In shift mode the core_clk tree carries scan_clk. The cfg and load clock muxes, and the divider's, take their
# scan input from a node of that tree, so that their registers' scan_clk shares the trunk's wire and cells and
# tracks it across corners. SLVT buffers in each leg then bring the mean arrival of the leg's registers at SS up
# to that of the core registers. In functional mode the legs are deselected and each clock keeps its own tree.
read_corner_libraries
read_db $build_dir/9_cts.odb
source $::env(SET_RC)
run_hook load
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/tegmine_awg.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set registers [dict create core_clk {} cfg_clk {} load_clk {}]
set in [open $build_dir/reports/clock_domains.txt]
foreach line [split [string trim [read $in]] \n] {
  lassign $line clock pin
  dict set registers $clock $pin 1
}
close $in
dict set registers divider [dict create "$divider_register/CLK" 1]
dict unset registers core_clk "$divider_register/CLK"

# The timer keeps its clock network from the last constraints, so after each change to a leg the SDC is read
# again, or the new cells would be timed as data.
proc time_again {} {
  detailed_placement
  read_sdc constraints/tegmine_awg.shift.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc mean_arrival {names} {
  set total 0.0
  set count 0
  dict for {pin latency} [dict get [::clock_arrival::sinks scan_clk] ss] {
    if {[dict exists $names [get_full_name $pin]]} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    error "no scan_clk arrival at the registers named"
  }
  return [expr {$total / $count}]
}

set core_mux [$block findInst $core_clock_mux]
# Every node of the tree is a candidate tap. A tap on a branch to the channels adds one buffer's input to a net
# that the builder balanced, about a picosecond, while a tap that lands the leg without a chain of stages
# tracks the core tree across corners.
set tree {}
foreach node [clock_tree_nodes $core_mux] {
  lappend tree [lrange $node 0 2]
}

# The three scan inputs hang on the scan_clk port's net until their legs are built, and their wires slow the
# whole core tree by about 40 ps at SS. Each leg therefore gets its tap buffer first, and the core registers'
# arrival is read once none of them loads the port.
set legs {cfg_clk load_clk divider}
set before [dict create]
foreach clock $legs mux_name [list $cfg_clock_mux $load_clock_mux $divider_clock_mux] {
  set leg [[$block findInst $mux_name] findITerm B1]
  dict set before $clock [mean_arrival [dict get $registers $clock]]
  $leg disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_leg_tap_buffer] scan_leg_${clock}_tap]
  set leg_net [odb::dbNet_create $block scan_leg_${clock}]
  $leg_net setSigType CLOCK
  [$buffer findITerm Y] connect $leg_net
  $leg connect $leg_net
}
time_again
set core_mean [mean_arrival [dict get $registers core_clk]]

foreach clock $legs mux_name [list $cfg_clock_mux $load_clock_mux $divider_clock_mux] {
  set leg [[$block findInst $mux_name] findITerm B1]
  set names [dict get $registers $clock]
  set aim $core_mean
  set buffer [$block findInst scan_leg_${clock}_tap]
  lassign [iterm_centre $leg] mux_x mux_y

  # The tap is the latest node of the tree, nearest the mux, at which the leg's registers still land no later
  # than the core registers, found by trying the nodes from the latest down.
  set candidates {}
  foreach node $tree {
    lassign $node net driver arrival
    lassign [$driver getLocation] x y
    lappend candidates [list $net $driver $arrival [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  set tap ""
  foreach node $candidates {
    lassign $node tap_net tap_driver tap_arrival distance
    if {[llength $tap] && $tap_arrival < [lindex $tap 2] - $scan_leg_window} {
      break
    }
    lassign [$tap_driver getLocation] tap_x tap_y
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    time_again
    if {[mean_arrival $names] <= $aim && ([llength $tap] == 0 || $distance < [lindex $tap 3])} {
      set tap $node
    }
    set earliest $node
    [$buffer findITerm A] disconnect
  }
  if {$tap eq ""} {
    puts "scan leg of $clock: no node lets the leg land by the aim, so it takes the earliest"
    set tap $earliest
  }
  lassign $tap tap_net tap_driver tap_arrival best
  lassign [$tap_driver getLocation] tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  [$buffer findITerm A] connect $tap_net
  time_again

  # stages beside the mux while each brings the mean nearer the aim
  set added 0
  while {$added < $scan_leg_limit} {
    set miss [expr {$aim - [mean_arrival $names]}]
    if {$miss <= 0} {
      break
    }
    set upstream [$leg getNet]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $scan_leg_buffer] scan_leg_${clock}_stage_$added]
    set stage_net [odb::dbNet_create $block scan_leg_${clock}_stage_${added}_net]
    $stage_net setSigType CLOCK
    $stage setLocation $mux_x $mux_y
    $stage setPlacementStatus PLACED
    $leg disconnect
    [$stage findITerm A] connect $upstream
    [$stage findITerm Y] connect $stage_net
    $leg connect $stage_net
    time_again
    if {abs($aim - [mean_arrival $names]) >= $miss} {
      $leg disconnect
      $leg connect $upstream
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      time_again
      break
    }
    incr added
  }
  puts [format "scan leg of %s: tap %s at %.1f ps (%.0f um from the mux), %d more stages, registers at %.1f ps (were %.1f), aim %.1f ps, core registers at %.1f ps" \
    $clock [$tap_net getName] $tap_arrival [microns $best] $added [mean_arrival $names] [dict get $before $clock] $aim $core_mean]
}
global_connect
detailed_placement

save_stage 9_scan_leg
