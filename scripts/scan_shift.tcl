# usage: tclsh scripts/scan_shift.tcl WORK_DIR NETLIST CHAIN_REPORT [NETLIST CHAIN_REPORT]...
# The first netlist is the design under test and each further one a hardened block inside it. SCAN_SIM
# holds the simulator command, to which the file list is appended.

if {[llength $argv] < 3 || [llength $argv] % 2 != 1} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl WORK_DIR NETLIST CHAIN_REPORT \[NETLIST CHAIN_REPORT\]..."
  exit 1
}
set argv [lassign $argv work_dir]
foreach variable {SCAN_SIM PLATFORM_DIR} {
  if {![info exists ::env($variable)]} {
    puts "scan shift: FAIL, $variable is not set"
    exit 1
  }
}
set chains 16
set balance_limit 10.0
set repository [file normalize [file join [file dirname [info script]] ..]]
file mkdir $work_dir

proc fail {message} {
  puts "scan shift: FAIL, $message"
  exit 1
}

proc read_file {name} {
  if {![file exists $name]} {
    fail "$name is missing"
  }
  set in [open $name]
  set text [read $in]
  close $in
  return $text
}

# flops of each chain in a stitch report, without its lockup latches
proc chain_flops {report} {
  set counts [lrepeat $::chains 0]
  set chain -1
  foreach line [split [read_file $report] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      continue
    }
    set name [string trim $line]
    if {$chain >= 0 && $name ne "" && ![string match scan_lockup_* $name]} {
      lset counts $chain [expr {[lindex $counts $chain] + 1}]
    }
  }
  if {$chain < 0} {
    fail "$report lists no chain"
  }
  return $counts
}

# The cell models cover the R flavour only. L and SL cells have the same function, so the simulation copy
# of a netlist names their R twins.
set modules {}
set sources {}
set expected {}
foreach {netlist report} $argv {
  set text [read_file $netlist]
  if {![regexp -line {^module (\S+)} $text -> module]} {
    fail "$netlist holds no module"
  }
  set copy [file join $work_dir $module.v]
  set out [open $copy w]
  puts -nonewline $out [regsub -all {(_ASAP7_75t)_(?:L|SL)\M} $text {\1_R}]
  close $out
  lappend sources $copy

  set counts [chain_flops $report]
  if {[llength $modules] == 0} {
    set design $module
    set design_text $text
    set expected $counts
  } else {
    set instances [regexp -all -line "^\\s*$module\\s" $design_text]
    if {$instances == 0} {
      fail "$design instantiates no $module"
    }
    set expected [lmap total $expected count $counts { expr {$total + $instances * $count} }]
    puts "scan shift: $design holds $instances of $module"
  }
  lappend modules $module
}

set lengths_file [file join $work_dir expected_lengths.hex]
set out [open $lengths_file w]
foreach count $expected {
  puts $out [format %x $count]
}
close $out

# file list: bench, netlists, own models of the SRAMs and the clock gate, then the kit's cell models
set cell_models [file join $::env(PLATFORM_DIR) verilog stdcell]
set list_file [file join $work_dir files.f]
set out [open $list_file w]
puts $out "+define+SCAN_DUT_$design"
puts $out "+lengths=[file normalize $lengths_file]"
puts $out [file join $repository tests scan scan_shift_tb.v]
foreach source $sources {
  puts $out [file normalize $source]
}
foreach model {fakeram_256x64.v fakeram7_128x64.v ICGx1_ASAP7_75t_R.v} {
  puts $out [file join $repository tests models $model]
}
foreach library [lsort [glob -directory $cell_models asap7sc7p5t_*.v]] {
  puts $out "-v $library"
}
puts $out "-v [file join $cell_models empty.v]"
close $out

# run
set log_file [file join $work_dir simulation.log]
puts "scan shift: simulating $design"
set status [catch {exec {*}$::env(SCAN_SIM) $list_file >$log_file 2>@1} message]
set log [read_file $log_file]
if {$status} {
  puts [join [lrange [split [string trim $log] "\n"] end-20 end] "\n"]
  fail "the simulator stopped: [lindex [split $message "\n"] 0]"
}

# results
set lengths {}
set failed 0
foreach line [split $log "\n"] {
  if {[regexp {^chain (\d+) length (\d+) expected (\d+) inverting (\S+) mismatches (\d+) (\S+)$} $line -> \
      chain length wanted parity mismatches verdict]} {
    puts [format "chain %2d  %5d flops  expected %5d  %s" $chain $length $wanted \
      [expr {$verdict eq "pass" ? "pass" : "FAIL (parity $parity, $mismatches bits wrong)"}]]
    lappend lengths $length
    if {$verdict ne "pass"} {
      incr failed
    }
  }
}
if {[llength $lengths] != $chains || ![regexp -line {^scan shift: (pass|FAIL.*)$} $log -> verdict]} {
  puts [join [lrange [split [string trim $log] "\n"] end-20 end] "\n"]
  fail "the simulation did not report every chain"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
puts [format "balance   %d to %d flops, %.1f%% apart (limit %.1f%%)" $shortest $longest $spread $balance_limit]
set problems {}
if {$failed} {
  lappend problems "$failed chains wrong"
}
if {$spread > $balance_limit} {
  lappend problems "chains apart by more than $balance_limit%"
}
if {$verdict ne "pass" && [llength $problems] == 0} {
  lappend problems "the bench reports $verdict"
}
if {[llength $problems]} {
  fail "$design: [join $problems {, }]"
}
puts "scan shift: pass"
