source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_stage_corners 8_place
set_dont_use $dont_use_cells
keep_channel_outputs

set block [ord::get_db_block]
set db [ord::get_db]

proc place_clock_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_clock_buffer {name x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::trunk_buffer] $name]
  place_clock_cell $buffer $x $y
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# core_clk mux beside its pin
set mux [$block findInst $core_clock_mux]
if {$mux eq "NULL"} {
  error "no clock mux $core_clock_mux"
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [$pin_box yMin]]
place_clock_cell $mux [expr {$pin_x + 1.0}] $pin_y
set inverter [$block findInst [string map {u_mux u_select_inverter} $core_clock_mux]]
place_clock_cell $inverter [expr {$pin_x + 2.0}] $pin_y
set root [[$mux findITerm Y] getNet]

# load_clk first, by the builder from its source, which balances the FIFO entries' gated branches with the
# rest. The core and cfg roots are taken off for that call and built below.
proc input_sinks {net} {
  set found {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lappend found $sink
    }
  }
  return $found
}
set cfg_root [[[$block findInst $cfg_clock_mux] findITerm Y] getNet]
set sinks [input_sinks $root]
set cfg_sinks [input_sinks $cfg_root]
foreach sink [concat $sinks $cfg_sinks] {
  $sink disconnect
}
set_wire_rc -clock -layer $cts_wire_layer
# No copies of the clock muxes: the scan legs below join each mux by name. The divider's output also feeds its
# own next state and stays a single net, so the cfg tree starts at the cfg mux.
set divider_net [[[$block findInst $divider_register] findITerm QN] getNet]
set divider_clock_net [[[$block findInst $divider_register] findITerm CLK] getNet]
set_cts_config -skip_nets [list [[[$block findBTerm core_clk] getNet] getName] [$divider_net getName] [$divider_clock_net getName]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $load_root_buffer -max_skew $cts_max_skew {*}$::env(CTS_ARGS)

# channel clock pins and the row's middle
set channel_pins {}
foreach channel [channels] {
  lassign [iterm_centre [$channel findITerm core_clk]] x y
  lappend channel_pins [list [microns $x] [microns $y]]
}
proc mean_x {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [lindex $pin 0]}]
  }
  return [expr {$total / [llength $pins]}]
}
set trunk_y [expr {[lindex $channel_pins 0 1] + $trunk_offset}]
set middle_x [mean_x $channel_pins]

# Trunk from the mux towards the middle: a buffer beside the mux, then one every trunk_step along the way.
# At SS a buffer costs more than the wire between, so the stages are few and long. The last stage drives the
# wire to the middle, where the builder puts the root of the tree below.
set length [expr {abs($trunk_y - $pin_y) + $middle_x - $pin_x}]
set stages [expr {int(ceil($length / $trunk_step))}]
set net $root
set trunk_nets [list $root]
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$pin_x + 3.0 + ($middle_x - $pin_x - 3.0) * $stage / double($stages)}]
  set y [expr {$pin_y + ($trunk_y - $pin_y) * min(1.0, 4.0 * $stage / $stages)}]
  set buffer [new_clock_buffer clock_trunk_buffer_$stage $x $y]
  [$buffer findITerm A] connect $net
  set net [new_clock_net clock_trunk_$stage]
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
}
# The divider's mux takes the trunk ahead of its last stage, whose net the builder balances with the
# registers, so the cfg tree below it has room to land with the core registers at every corner and
# cfg_clk's insertion stays within its budget.
set divider_clock [[$block findInst $divider_clock_mux] findITerm A1]
foreach sink $sinks {
  if {$sink eq $divider_clock} {
    $sink connect [lindex $trunk_nets end-1]
  } else {
    $sink connect $net
  }
}
foreach sink $cfg_sinks {
  $sink connect $cfg_root
}
puts [format "clock trunk: %d buffers from (%.1f, %.1f) towards the middle at %.1f" $stages $pin_x $pin_y $middle_x]

# the builder makes the tree below the trunk and the cfg tree
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [list [$net getName] [$cfg_root getName]] -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$::env(CTS_ARGS) \
  -max_skew $cts_max_skew -distance_between_buffers $cts_buffer_distance

# The builder balances the channels' clock pins by the clock tree paths in their views, and the DAC output
# budget counts from the mean arrival at the top's own registers, which land before the channels' DAC
# registers. top_tree_stages buffers in series at the head of the top's own subtree (the branch of the root
# below which no channel lies) would move that mean later. It stays 0: two stages gained about 20 ps on the
# DAC outputs but put scan_clk's skew in shift mode over its limit (runs/route_wns.rst).
if {$top_tree_stages > 0} {
  set below [dict create]
  set nodes [clock_tree_nodes $mux]
  foreach node $nodes {
    dict set below [[lindex $node 0] getName] [lindex $node 3]
  }
  set head ""
  foreach node $nodes {
    lassign $node tree_net driver arrival below_channel
    set parent [[[$driver findITerm A] getNet] getName]
    if {!$below_channel && (![dict exists $below $parent] || [dict get $below $parent])} {
      if {$head ne ""} {
        error "two subtrees of the top's own registers: [$head getName] and [$driver getName]"
      }
      set head $driver
    }
  }
  if {$head eq ""} {
    error "no subtree of the top's own registers below [$net getName]"
  }
  for {set stage 0} {$stage < $top_tree_stages} {incr stage} {
    set input [$head findITerm A]
    set feed [$input getNet]
    set extra [odb::dbInst_create $block [$head getMaster] top_tree_delay_$stage]
    set location [$head getLocation]
    place_clock_cell $extra [expr {[microns [lindex $location 0]] - 1.0 * ($stage + 1)}] [microns [lindex $location 1]]
    set between [new_clock_net top_tree_delay_net_$stage]
    $input disconnect
    $input connect $between
    [$extra findITerm A] connect $feed
    [$extra findITerm Y] connect $between
    set head $extra
  }
  puts "top tree: $top_tree_stages buffers ahead of the top's own subtree"
}

# The trunk's long nets, down to the branches over the channels, are routed five tracks wide, because at SS
# their wire takes about a third of each stage's delay.
create_ndr -name clock_trunk -width $trunk_wire_width -spacing $trunk_wire_spacing
set wide 0
foreach node [clock_tree_nodes $mux] {
  lassign $node tree_net driver arrival below_channel
  set leaf 0
  foreach sink [$tree_net getITerms] {
    if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {$below_channel && !$leaf} {
    assign_ndr -ndr clock_trunk -net [$tree_net getName]
    incr wide
  }
}
assign_ndr -ndr clock_trunk -net [$root getName]
puts "clock trunk: [expr {$wide + 1}] nets with the wide rule"

set ::clock_tree_built 1
global_connect
detailed_placement
read_constraints_again estimate_parasitics -placement

# The forwarded cfg_clk_out is taken from the cfg leaf whose registers' mean arrival is nearest that of all
# cfg registers, so the AXI4-Lite budgets, which count from it, see the port registers' own clock.
set port_net [[$block findBTerm cfg_clk_out] getNet]
set port_driver ""
foreach term [$port_net getITerms] {
  if {[$term isOutputSignal]} {
    set port_driver [$term getInst]
  }
}
if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
  error "cfg_clk_out has no port buffer"
}
set leaves [dict create]
set cfg_total 0.0
set cfg_count 0
foreach pin [all_registers -clock [get_clocks cfg_clk] -edge_triggered -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend leaves $net $arrival
  set cfg_total [expr {$cfg_total + $arrival}]
  incr cfg_count
}
set cfg_mean [expr {$cfg_total / $cfg_count}]
set best ""
dict for {net arrivals} $leaves {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$best eq "" || abs($mean - $cfg_mean) < [lindex $best 1]} {
    set best [list $net [expr {abs($mean - $cfg_mean)}] $mean]
  }
}
set forward_input [$port_driver findITerm A]
$forward_input disconnect
$forward_input connect [$block findNet [lindex $best 0]]
puts [format "cfg_clk_out from leaf %s, its registers at %.1f ps, all cfg registers at %.1f ps" [lindex $best 0] [lindex $best 2] $cfg_mean]
global_connect
detailed_placement
read_constraints_again estimate_parasitics -placement
report_insertion $build_dir/reports/cts_insertion.txt

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_constraints_again estimate_parasitics -placement
report_corners 9_cts

# the registers of each functional clock, for the shift mode's balance in the next stage
set domains [open $build_dir/reports/clock_domains.txt w]
foreach clock {core_clk cfg_clk load_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    puts $domains "$clock [get_full_name $pin]"
  }
}
close $domains
report_insertion $build_dir/reports/cts_insertion.txt
save_stage 9_cts
