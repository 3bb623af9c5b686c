source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

set corner $::env(CORNER)
set stage $::env(CLOCK_STAGE)
set result $::env(CLOCK_RESULT)

read_timing_libraries $corner
read_db $build_dir/$stage.odb
read_sdc $build_dir/1_synth.sdc
source $::env(SET_RC)
run_hook load
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# walk the tree from the clock port, noting for each sink the clock gate above it and the cells on its way
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set sinks [dict create]
set pending [list [list $root {} 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net gate depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set sinks $name [list sram $gate $depth]
      continue
    }
    set below $gate
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set below [string map {\\ {}} [$inst getName]]
      dict set sinks $name [list gate $below $depth]
    } elseif {[$master isSequential]} {
      dict set sinks $name [list register $gate $depth]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $below [expr {$depth + 1}]]
      }
    }
  }
}

# latency of each sink at the rising edge, midway between early and late, and late alone for insertion
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  list [expr {($early + $late) / 2}] $late
}

set registers {}
set lates {}
set by_gate [dict create]
set srams {}
set gates {}
set depths {}
set found 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} {
    continue
  }
  incr found
  lassign [dict get $sinks $name] kind gate depth
  lassign [arrival $pin] middle late
  switch $kind {
    register {
      lappend registers $middle
      lappend lates $late
      lappend depths $depth
      dict lappend by_gate $gate $middle
    }
    sram {
      lappend srams [list $name $middle]
    }
  }
}
dict for {name info} $sinks {
  lassign $info kind gate depth
  if {$kind eq "gate"} {
    lappend gates [list $gate [lindex [arrival [get_pins $name]] 0]]
  }
}
if {[llength $registers] == 0 || [llength $srams] == 0} {
  error "the tree reaches [llength $registers] registers and [llength $srams] SRAMs"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

set out [open $result w]
set register_mean [mean $registers]
puts $out [format "core_clk at %s, stage %s, %d registers, %d clock gates, %d SRAMs" \
  $corner $stage [llength $registers] [llength $gates] [llength $srams]]
puts $out [format "insertion %.1f ps, register mean %.1f ps, register spread %.1f ps (%.1f to %.1f)" \
  [tcl::mathfunc::max {*}$lates] $register_mean [spread $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts $out [format "cells from the port to a register: %d to %d" \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $out ""

puts $out [format "%-58s %6s %8s %8s %8s" branch registers mean min max]
foreach gate [lsort [dict keys $by_gate]] {
  set values [dict get $by_gate $gate]
  set label [expr {$gate eq "" ? "ungated" : $gate}]
  puts $out [format "%-58s %6d %8.1f %8.1f %8.1f" $label [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out ""

# The SRAMs are clocked early on purpose, so their offsets stand apart from the register spread.
puts $out "SRAM clock offset from the register mean (negative is early): its inputs need 50 ps of hold"
puts $out "and have about 450 ps of setup slack, so the SRAM is clocked ahead of the registers that drive it"
foreach entry [lsort -index 0 $srams] {
  lassign $entry name middle
  puts $out [format "%-58s %8.1f %8.1f" $name $middle [expr {$middle - $register_mean}]]
}
close $out
puts "clock report $corner: [llength $registers] registers, spread [format %.1f [spread $registers]] ps"
