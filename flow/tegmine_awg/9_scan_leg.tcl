source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

# Shift mode alone: scan_clk clocks every register, and reaches the cfg registers through the scan leg of
# the cfg clock mux, which in functional mode the divider's own delay replaces. Buffers go ahead of that
# leg until the cfg registers' mean arrival at SS reaches the core registers', so that data between the
# two domains keeps its functional-mode hold in shift mode too.
read_corner_libraries
read_db $build_dir/9_cts.odb
source $::env(SET_RC)
run_hook load
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/tegmine_awg.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers [dict create core_clk {} cfg_clk {}]
set in [open $build_dir/reports/clock_domains.txt]
foreach line [split [string trim [read $in]] \n] {
  lassign $line clock pin
  dict set registers $clock $pin 1
}
close $in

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

# the cfg mux: from a cfg register back through single-input cells to the first gate with more inputs
set block [ord::get_db_block]
set name [lindex [dict keys [dict get $registers cfg_clk]] 0]
set split [string last / $name]
set net [[[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]] getNet]
while {1} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $inputs] != 1} {
    break
  }
  set net [[lindex $inputs 0] getNet]
}

# its input from scan_clk, straight from the port or through one inverter
set port_net [[$block findBTerm scan_clk] getNet]
set leg ""
foreach term [$driver getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  if {[$term getNet] eq $port_net} {
    set leg $term
    break
  }
  foreach source [[$term getNet] getITerms] {
    if {![$source isOutputSignal]} {
      continue
    }
    set cell_inputs [lmap t [[$source getInst] getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]
    if {[llength $cell_inputs] == 1 && [[lindex $cell_inputs 0] getNet] eq $port_net} {
      set leg [lindex $cell_inputs 0]
    }
  }
  if {$leg ne ""} {
    break
  }
}
if {$leg eq ""} {
  error "no scan_clk leg at the cfg clock mux [$driver getName]"
}
set leg_pin "[[$leg getInst] getName]/[[$leg getMTerm] getName]"

set core [dict get $registers core_clk]
set cfg [dict get $registers cfg_clk]
set added 0
while {[mean_arrival $cfg] < [mean_arrival $core] && $added < $clock_pad_limit} {
  lassign [[$leg getInst] getLocation] x y
  insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $leg_pin] -buffer_name scan_leg_pad \
    -net_name scan_leg_pad -location [list [microns $x] [microns $y]]
  estimate_parasitics -placement
  incr added
}
puts [format "scan leg: %d x %s ahead of %s, cfg registers at %.1f ps against %.1f ps of the core registers" \
  $added $clock_pad_buffer $leg_pin [mean_arrival $cfg] [mean_arrival $core]]
global_connect
detailed_placement

save_stage 9_scan_leg
