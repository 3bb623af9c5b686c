# The DAC output budget counts from the mean clock arrival at the top's registers, which the constraints give
# the timer as one reference register (at_mean_arrival). This report times the worst DAC output of the routed
# top at SS and splits its required time into the reference register's arrival and the rest, so that the
# readings of two timers, which take that arrival at different points, can be set side by side: the layout
# tool's timer takes the register's early arrival with credit for the clock path it shares with the launch,
# sign-off's timer its late arrival. It reads the top's parasitics from the flow's extraction or from
# sign-off's (REFERENCE_PARASITICS = flow or signoff) and writes REFERENCE_RESULT.
source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

set source $::env(REFERENCE_PARASITICS)
set signoff_spef $::env(REFERENCE_SIGNOFF_SPEF)

define_corners ss
foreach lib [concat $::env(LIBS_SS) $::block_libraries(SS)] {
  read_liberty -corner ss $lib
}
read_db $build_dir/final.odb
source $::env(SET_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook load
set ::clock_tree_built 1
if {$source eq "flow"} {
  read_constraints_again extract
} elseif {$source eq "signoff"} {
  if {![file exists $signoff_spef]} {
    error "no sign-off parasitics at $signoff_spef: run the top's sign-off first"
  }
  read_spef $signoff_spef
  read_constraints_again
} else {
  error "REFERENCE_PARASITICS is flow or signoff, not $source"
}

proc number {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    error "no $what in the path report"
  }
  return $value
}

# the reports are written to a file beside the result and read back
proc report_text {args} {
  set file $::env(REFERENCE_RESULT).report
  {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

set path [report_text report_checks -path_delay max -to [get_ports dac_*] -format full_clock_expanded -digits 3]
set endpoint [number $path {^Endpoint: (\S+)} endpoint]
set arrival [number $path {^\s*(-?[0-9.]+)\s+data arrival time} "arrival time"]
set required [number $path {^\s*(-?[0-9.]+)\s+data required time} "required time"]
set slack [number $path {^\s*(-?[0-9.]+)\s+slack} slack]
set credit [number $path {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} "reconvergence credit"]
set found [regexp -all -inline -line {\^ (\S+/CLK) \(} $path]
if {![llength $found]} {
  error "no capturing register in the path report"
}
set reference [lindex $found end]

set arrivals [report_text report_arrival -digits 3 [get_pins $reference]]
if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $arrivals -> early late]} {
  error "no rising core_clk arrival at $reference"
}
set mean [mean_clock_arrival core_clk ss]
# the required time without the reference register's arrival and the credit
set rest [expr {$required - $early - $credit}]

set out [open $::env(REFERENCE_RESULT) w]
proc line {format args} {
  puts $::out [format $format {*}$args]
}
line "worst DAC output at SS, parasitics from %s" [expr {$source eq "flow" ? "the flow's extraction" : "sign-off"}]
line "endpoint                         %s" $endpoint
line "data arrival                     %9.2f ps" $arrival
line "reference register               %s" $reference
line "  early and late arrival         %9.2f %9.2f ps" $early $late
line "  midpoint                       %9.2f ps" [expr {($early + $late) / 2.0}]
line "mean arrival, core_clk registers %9.2f ps" $mean
line "reconvergence credit             %9.2f ps" $credit
line "slack, reference at its early arrival with the credit (this timer)  %7.2f ps" $slack
line "slack, reference at its late arrival without credit                 %7.2f ps" [expr {$rest + $late - $arrival}]
line "slack, reference at the mean arrival without credit                 %7.2f ps" [expr {$rest + $mean - $arrival}]
close $out
