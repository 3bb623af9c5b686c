if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/port_table.tcl COMPARE_DIR CORNERS RUN OUTPUT"
  exit 1
}
lassign $argv dir corners run output

proc read_result {file} {
  if {![file exists $file]} {
    error "no result $file"
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[lindex $lines end] ne "complete"} {
    error "$file stopped early"
  }
  lrange $lines 1 end-1
}

# interfaces by port pattern and direction, the clock at whose pin they are counted
set interfaces {
  "Measurement bus" input {meas_*} core_clk
  "AXI4-Lite inputs" input {s_axil_*} cfg_clk_out
  "AXI4-Stream inputs" input {s_axis_*} load_clk
  "DAC buses" output {dac_*} core_clk
  "AXI4-Lite outputs" output {s_axil_*} cfg_clk_out
  "AXI4-Stream ready" output {s_axis_tready} load_clk
}

# Inputs: the latest arrival after the capturing edge is the least setup figure negated, and the hold is
# the largest. Outputs: the latest and earliest clock to output.
set rows {}
foreach corner $corners {
  set lines [read_result [file join $dir ports_[string tolower $corner].txt]]
  foreach {title direction pattern clock} $interfaces {
    set first {}
    set second {}
    foreach line $lines {
      lassign $line kind port
      if {$kind ne $direction || ![string match $pattern $port]} {
        continue
      }
      if {$direction eq "input"} {
        lassign [lrange $line 2 end] - - setup - - hold
        if {[string is double -strict $setup]} {
          lappend first [expr {-$setup}]
        }
        if {[string is double -strict $hold]} {
          lappend second $hold
        }
      } else {
        lassign [lrange $line 2 end] - - earliest - - latest
        if {[string is double -strict $latest]} {
          lappend first $latest
        }
        if {[string is double -strict $earliest]} {
          lappend second $earliest
        }
      }
    }
    if {[llength $first] == 0 || [llength $second] == 0} {
      error "no figures for $title at $corner"
    }
    if {$direction eq "input"} {
      set values [list [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$second]]
    } else {
      set values [list [tcl::mathfunc::max {*}$first] [tcl::mathfunc::min {*}$second]]
    }
    lappend rows [list $title $corner $clock {*}[lmap value $values { format %.1f $value }]]
  }
}

set out [open $output w]
puts $out ".. Written by scripts/port_table.tcl from the flat port timing of run $run (make port-table)."
puts $out "   Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Interface Corner "Clock pin" "Latest arrival or output (ps)" "Hold until or earliest output (ps)"} {
  puts $out "   [expr {$title eq "Interface" ? "* -" : "  -"}] $title"
}
foreach row $rows {
  set first 1
  foreach value $row {
    puts $out "   [expr {$first ? "* -" : "  -"}] $value"
    set first 0
  }
}
close $out
puts "port table written to $output"
