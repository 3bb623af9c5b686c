source flow/common/flow.tcl
source flow/common/scan.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 6_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set channel_list [channels]

# top scan flops by clock domain
set domains [dict create]
set net_clocks [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $net_clocks $net]} {
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
      error "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict set net_clocks $net [get_full_name $clocks]
  }
  dict lappend domains [dict get $net_clocks $net] [list $inst {*}[inst_centre $inst]]
}

# Domain k of every chain is one slice of that domain's flops in x, so each chain stays local, and
# a synchronizer's first stage never ends a slice.
proc slice {flops chain count} {
  set total [llength $flops]
  set first [expr {$chain * $total / $count}]
  set last [expr {($chain + 1) * $total / $count - 1}]
  set part [lsort -integer -index 2 [lrange $flops $first $last]]
  while {[llength $part] > 1 && [string match {*metastable*} [[lindex $part end 0] getName]]} {
    set part [linsert [lrange $part 0 end-1] 0 [lindex $part end]]
  }
  return [lmap entry $part { lindex $entry 0 }]
}

foreach domain [dict keys $domains] {
  if {[lsearch -exact $scan_domain_order $domain] < 0} {
    error "scan flops on clock $domain, which has no place in the chain order"
  }
  dict set domains $domain [lsort -integer -index 1 [dict get $domains $domain]]
}

set chains {}
set first_channel [lindex $channel_list 0]
set last_channel [lindex $channel_list end]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set channel_in [$first_channel findITerm "scan_in\[$chain\]"]
  $channel_in disconnect

  # top segment: the load, cfg and core slices, with a lockup latch where the clock changes
  set previous $port_net
  set previous_clock ""
  set names {}
  foreach domain $scan_domain_order {
    if {![dict exists $domains $domain]} {
      continue
    }
    set part [slice [dict get $domains $domain] $chain $scan_chains]
    if {[llength $part] == 0} {
      continue
    }
    if {$previous_clock ne ""} {
      set lockup [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$domain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${domain}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[inst_centre [lindex $part 0]]
      $lockup setPlacementStatus PLACED
      lappend names [$lockup getName]
    }
    foreach inst $part {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      lappend names [$inst getName]
    }
    set previous_clock [[[lindex $part end] findITerm CLK] getNet]
  }
  $channel_in connect $previous

  # The RTL ties the scan outputs low until the last channel's segment ends are joined to them.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set channel_out [$last_channel findITerm "scan_out\[$chain\]"]
  $channel_out disconnect
  $channel_out connect $out_net
  lappend chains $names
}

write_scan_chains $build_dir/reports/scan_chains.txt $chains scan_in scan_out
set lengths [lmap names $chains { llength $names }]
puts "scan: top segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells, then [llength $channel_list] channels"
global_connect

save_stage 7_scan_stitch
