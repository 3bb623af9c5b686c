source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

# release 1.5's routed channel
read_corner_libraries
read_db $::env(ECO_START)
read_sdc $build_dir/1_synth.sdc
source $::env(SET_RC)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook load
set ::clock_tree_built 1
read_constraints_again extract
report_corners 13_eco_start

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

# offset binary at the DAC ports
# Each half's sign register drives its port through an inverter and the port buffer. The buffer is moved
# onto the register's QN, which holds the inverted bit, so no cell is added or moved. The inverter keeps
# its input and loses its load.
set block [ord::get_db_block]
set changed_nets {}
foreach bit {15 31} {
  set port_net [$block findNet "dac_data\[$bit\]"]
  set buffer [[net_driver $port_net] getInst]
  set buffer_input [single_input $buffer]
  set inverted_net [$buffer_input getNet]
  set inverter [[net_driver $inverted_net] getInst]
  set register_net [[single_input $inverter] getNet]
  set register_output [net_driver $register_net]
  set register [$register_output getInst]

  if {![string match "INV*" [[$inverter getMaster] getName]]} {
    error "dac_data\[$bit\] is driven through [[$inverter getMaster] getName], not an inverter"
  }
  set register_name [string map {\\ {}} [$register getName]]
  if {[string first "u_dac_out.dac_data\[$bit\]" $register_name] != 0 || [[$register_output getMTerm] getName] ne "QN"} {
    error "dac_data\[$bit\] starts at [$register getName]/[[$register_output getMTerm] getName]"
  }
  if {[llength [$inverted_net getITerms]] != 2} {
    error "[$inverted_net getName] has other loads"
  }

  puts "dac_data\[$bit\]: [$buffer getName]/[[$buffer_input getMTerm] getName] from [$inverted_net getName] to [$register_net getName] ([$register getName]/QN)"
  $buffer_input disconnect
  $buffer_input connect $register_net
  lappend changed_nets $register_net $inverted_net
}

# the changed nets routed again, the rest kept
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/13_eco.drc.rpt -verbose 1
check_placement
drt::check_drc -output_file $build_dir/reports/13_eco.drc.rpt

# parasitics, netlist and database of release 1.6
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_constraints_again read_spef $build_dir/final.spef
report_corners 13_eco
report_clock_skew > $build_dir/reports/13_eco.skew.txt
report_clock_latency -include_internal_latency >> $build_dir/reports/13_eco.skew.txt

write_verilog -remove_cells $physical_cells $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb
