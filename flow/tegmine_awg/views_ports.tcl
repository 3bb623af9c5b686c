set corner $::env(CORNER)
set ::env(TIMING_CORNER) $corner
set ::env(PORT_RESULT) $::env(VIEW_PORTS)

# the top as the views see it: its netlist and parasitics, the channel by its own views
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_liberty $::env(VIEW_CHANNEL_LIB)
read_verilog $::env(VIEW_TOP_NETLIST)
if {![link_design tegmine_awg]} {
  error "tegmine_awg does not link"
}
read_spef $::env(VIEW_TOP_SPEF)

# a warning from read_sdc means a command that matches nothing
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(VIEW_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^(Warning|Error).*$} $sdc_messages line]} {
  error "views' constraints: $line"
}
set_propagated_clock [all_clocks]

source scripts/port_figures.tcl

# The forwarded clock's arc at each load of the writer's output tables. A load set after the first search
# is timed only once the parasitics are read again.
set loads {2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set table {}
foreach load $loads {
  set_load $load [get_ports cfg_clk_out]
  read_spef $::env(VIEW_TOP_SPEF)
  set slews [lmap property {slew_max_rise slew_max_fall} { get_property [get_ports cfg_clk_out] $property }]
  lappend table [list $load {*}[forwarded_edges] {*}$slews]
}
puts $out [list forwarded_table $table]

puts $out complete
close $out
