source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_stage_corners 6_gpl
set db [ord::get_db]
set block [ord::get_db_block]
set channel_list [channels]
set flops [scan_flops]
set branches [clock_nets $flops]

# top scan flops by clock domain
set domains [dict create]
set net_clocks [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $net_clocks $net]} {
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
      error "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict set net_clocks $net [get_full_name $clocks]
  }
  dict lappend domains [dict get $net_clocks $net] $entry
}
foreach domain [dict keys $domains] {
  if {[lsearch -exact $scan_domain_order $domain] < 0} {
    error "scan flops on clock $domain, which has no place in the chain order"
  }
}

# trial tree for the leaves' clock order, built as the tree stage builds it and then taken out
set snapshot [netlist_snapshot]
set_dont_touch [get_nets -of_objects [get_ports {dac_* scan_out*}]]
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set ::clock_tree_built 1
read_constraints_again estimate_parasitics -placement
set leaves [clock_nets $flops]
set arrival [flop_arrivals $flops ff]
set ::clock_tree_built 0
unset_dont_touch [get_nets -of_objects [get_ports {dac_* scan_out*}]]
lassign [restore_netlist $snapshot] removed changed
puts "scan: trial tree of $removed cells taken out, $changed cells put back as they were"

# Domain k of every chain is one part of that domain's flops in the clock order, so each chain passes
# the load, cfg and core parts in turn.
set domain_parts [dict create]
dict for {domain entries} $domains {
  dict set domain_parts $domain [cut_segments [order_by_clock $entries $leaves $arrival] $scan_chains]
}

set chains {}
set all_parts {}
set first_channel [lindex $channel_list 0]
set last_channel [lindex $channel_list end]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set channel_in [$first_channel findITerm "scan_in\[$chain\]"]
  $channel_in disconnect

  # Top segment: the load, cfg and core parts, with a lockup latch where the clock changes. The latch stands
  # beside the last flop of the part before it, on whose clock it runs, so that clock's tree need not reach
  # out to where the next part starts.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set names {}
  foreach domain $scan_domain_order {
    if {![dict exists $domain_parts $domain]} {
      continue
    }
    set part [lindex [dict get $domain_parts $domain] $chain]
    if {[llength $part] == 0} {
      continue
    }
    if {$previous_clock ne ""} {
      set lockup [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$domain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${domain}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[inst_centre $previous_flop]
      $lockup setPlacementStatus PLACED
      lappend names [$lockup getName]
    }
    set previous [stitch_segment $previous $part]
    lappend names {*}[lmap inst $part { $inst getName }]
    lappend all_parts $part
    set previous_flop [lindex $part end]
    set previous_clock [[$previous_flop findITerm CLK] getNet]
  }
  $channel_in connect $previous

  # the last channel's segment ends go to the scan outputs
  set out_net [free_scan_output "scan_out\[$chain\]"]
  set channel_out [$last_channel findITerm "scan_out\[$chain\]"]
  $channel_out disconnect
  $channel_out connect $out_net
  lappend chains $names
}

write_scan_chains $build_dir/reports/scan_chains.txt $chains scan_in scan_out
set lengths [lmap names $chains { llength $names }]
puts "scan: top segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells, then [llength $channel_list] channels"
puts "scan: hops [hop_census $all_parts $branches $leaves $arrival]"
global_connect

save_stage 7_scan_stitch
