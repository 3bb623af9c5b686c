source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/awg_channel/settings.tcl

load_stage_corners 6_gpl
set block [ord::get_db_block]
set flops [scan_flops]
set branches [clock_nets $flops]

# trial tree for the leaves' clock order, built as the tree stage builds it and then taken out
set snapshot [netlist_snapshot]
foreach sram [instances_of $sram_masters] {
  [$sram findITerm $sram_clock_pin] disconnect
}
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set ::clock_tree_built 1
read_constraints_again estimate_parasitics -placement
set leaves [clock_nets $flops]
set arrival [flop_arrivals $flops ff]
set ::clock_tree_built 0
lassign [restore_netlist $snapshot] removed changed
puts "scan: trial tree of $removed cells taken out, $changed cells put back as they were"

set ordered [order_by_clock $flops $leaves $arrival]
set parts [cut_segments $ordered $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set part [lindex $parts $chain]
  set last [stitch_segment [[$block findBTerm "scan_in\[$chain\]"] getNet] $part]

  # The chain leaves through a lockup latch on its last flop's clock, which holds the last bit for half a
  # cycle at the next channel.
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$chain"]
  [$lockup findITerm D] connect $last
  [$lockup findITerm CLK] connect [[[lindex $part end] findITerm CLK] getNet]
  [$lockup findITerm Q] connect [free_scan_output "scan_out\[$chain\]"]
  $lockup setLocation {*}[inst_centre [lindex $part end]]
  $lockup setPlacementStatus PLACED
}

set chains [lmap part $parts { lmap inst $part { $inst getName } }]
write_scan_chains $build_dir/reports/scan_chains.txt $chains scan_in scan_out
set lengths [lmap names $chains { llength $names }]
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts "scan: hops [hop_census $parts $branches $leaves $arrival]"
global_connect

save_stage 7_scan_stitch
