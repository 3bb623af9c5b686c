set corner $::env(TRACE_CORNER)
set result [open $::env(HOP_RESULT) w]

# libraries, the channel's view and the top's netlist
foreach lib [concat $::env(LIBS_$corner) $::env(CHANNEL_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_LEVEL)
read_sdc $::env(TRACE_SDC)

# the divider register and its output net
set sources [get_property [get_clocks cfg_clk] sources]
if {[llength $sources] != 1} {
  error "cfg_clk has [llength $sources] source pins"
}
set divider_output [lindex $sources 0]
set divider [get_cells -of_objects $divider_output]
set divider_net [get_nets -of_objects $divider_output]
puts "divider [get_full_name $divider_output], net [get_full_name $divider_net]"

# The scan hop is the load whose chain of buffers ends at a scan input of a channel.
set channels [get_cells -filter "ref_name == $::env(CHANNEL_LEVEL)" *]
set hop_loads {}
foreach load [get_pins -of_objects $divider_net -filter "direction == input"] {
  set pin $load
  set buffers {}
  while 1 {
    set cell [get_cells -of_objects $pin]
    if {$cell in $channels} {
      break
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      break
    }
    lappend buffers [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set next [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $next] != 1} {
      break
    }
    set pin [lindex $next 0]
  }
  if {[get_cells -of_objects $pin] in $channels && [string match scan_in* [get_property $pin lib_pin_name]]} {
    lappend hop_loads $load
    puts "scan hop [get_full_name $load] through [llength $buffers] buffers ([join $buffers {, }]) to [get_full_name $pin]"
    puts $result [list hop [get_full_name $load] [get_full_name $pin] $buffers]
  }
}
if {[llength $hop_loads] != 1} {
  error "[llength $hop_loads] scan hops on [get_full_name $divider_net]"
}
set hop_load [lindex $hop_loads 0]

# SPEF names carry a backslash before special characters
proc plain {name} {
  return [string map {\\ ""} $name]
}

set in [open $::env(TOP_SPEF)]
set lines [split [read $in] "\n"]
close $in

# name map, both ways
set net_name [plain [get_full_name $divider_net]]
set hop_instance [plain [get_full_name [get_cells -of_objects $hop_load]]]
set hop_pin [get_property $hop_load lib_pin_name]
set capacitance_unit 1.0
set net_index ""
set hop_index ""
foreach line $lines {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set capacitance_unit [expr {$scale * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
  }
  if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
    set name [plain $name]
    if {$name eq $net_name} {
      set net_index $index
    }
    if {$name eq $hop_instance} {
      set hop_index $index
    }
  }
  if {[string match {\*D_NET*} $line]} {
    break
  }
}
if {$net_index eq "" || $hop_index eq ""} {
  error "$net_name or $hop_instance not in the SPEF's name map"
}

# the net's section and its resistor tree
set first [lsearch -regexp $lines "^\\*D_NET [string map {* \\*} $net_index] "]
if {$first < 0} {
  error "no D_NET for $net_name"
}
set last [lsearch -start $first -exact $lines *END]
set section ""
set neighbours [dict create]
set driver_node ""
for {set row $first} {$row < $last} {incr row} {
  set fields [regexp -all -inline {\S+} [lindex $lines $row]]
  if {[string match {\*[A-Z]*} [lindex $fields 0]]} {
    set section [lindex $fields 0]
    if {$section eq "*I" && [lindex $fields 2] eq "O"} {
      set driver_node [lindex $fields 1]
    }
    continue
  }
  if {$section eq "*RES" && [llength $fields] >= 4} {
    lassign $fields - from to
    dict lappend neighbours $from $to
    dict lappend neighbours $to $from
  }
}
set load_node $hop_index:$hop_pin
if {![dict exists $neighbours $load_node] || $driver_node eq ""} {
  error "$load_node or the driver is not in the resistor tree of $net_name"
}

# The branch runs from the hop's pin back to the first node where the tree forks.
set branch {}
set previous $load_node
set node [lindex [dict get $neighbours $load_node] 0]
while {$node ne $driver_node && [llength [dict get $neighbours $node]] == 2} {
  lappend branch $node
  set next [lindex [lsearch -all -inline -exact -not [dict get $neighbours $node] $previous] 0]
  set previous $node
  set node $next
}
if {[llength $branch] == 0} {
  error "no wire between $load_node and the rest of $net_name"
}
set fork $node

# every capacitance on the branch set to zero, ground and coupling
set removed 0.0
set section ""
for {set row $first} {$row < $last} {incr row} {
  set fields [regexp -all -inline {\S+} [lindex $lines $row]]
  if {[string match {\*[A-Z]*} [lindex $fields 0]]} {
    set section [lindex $fields 0]
    continue
  }
  if {$section ne "*CAP"} {
    continue
  }
  set on_branch 0
  foreach node [lrange $fields 1 end-1] {
    if {$node in $branch} {
      set on_branch 1
    }
  }
  if {!$on_branch} {
    continue
  }
  set removed [expr {$removed + [lindex $fields end] * $capacitance_unit}]
  lset lines $row [join [lreplace $fields end end 0] " "]
}
if {$removed <= 0.0} {
  error "the branch of $net_name to $load_node has no capacitance"
}

set out [open $::env(HOP_SPEF) w]
puts -nonewline $out [join $lines "\n"]
close $out

puts [format "branch of %s from %s to %s: %d nodes, %.2f fF set to zero" \
  $net_name $fork $load_node [llength $branch] $removed]
puts $result [list branch $net_name $fork $load_node [llength $branch] [format %.2f $removed]]
puts $result "complete"
close $result
