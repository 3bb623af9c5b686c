if {[llength $argv] != 6} {
  puts stderr "usage: tclsh scripts/clock_table.tcl VIEW_DIR COMPARE_DIR FLAT_DIR CORNERS RUN OUTPUT"
  exit 1
}
lassign $argv view_dir dir flat_dir corners run output
source [file join [file dirname [info script]] liberty_tables.tcl]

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

# the Liberty's clock tree paths of one clock pin, rising edge at the pin, at zero slew
proc tree_paths {arcs pin sense} {
  set found [dict create]
  foreach arc [dict get $arcs $pin] {
    if {![dict exists $arc timing_sense] || [dict get $arc timing_sense] ne $sense} {
      continue
    }
    set type [dict get $arc timing_type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict set found [string range $type 0 2] [format %.1f [lookup [dict get [dict get $arc tables] cell_rise] 0.0]]
    }
  }
  foreach key {min max} {
    if {![dict exists $found $key]} {
      error "no $key clock tree path of $pin ($sense)"
    }
  }
  return $found
}

set rows {}
set forwarded {}
foreach corner $corners {
  set lower [string tolower $corner]
  set arcs [read_liberty [file join $view_dir tegmine_awg_$lower.lib]]
  set flat [dict create]
  foreach line [read_result [file join $dir ports_$lower.flat.txt]] {
    if {[lindex $line 0] eq "clock"} {
      lassign $line - clock registers insertion skew
      dict set flat $clock [list $registers [format %.1f $insertion] [format %.1f $skew]]
    }
  }
  foreach {clock pin sense} {core_clk core_clk positive_unate cfg_clk core_clk negative_unate load_clk load_clk positive_unate} {
    if {![dict exists $flat $clock]} {
      error "no flat latency of $clock at $corner"
    }
    set paths [tree_paths $arcs $pin $sense]
    lappend rows [list $clock $corner [dict get $paths min] [dict get $paths max] {*}[dict get $flat $clock]]
  }
  # scan_clk has no arc in the functional views, and its latency comes from the flat shift session
  foreach line [read_result [file join $flat_dir shift_$lower.txt]] {
    if {[lrange $line 0 1] eq {clock scan_clk}} {
      lassign $line - clock registers insertion skew
      lappend rows [list "scan_clk (shift)" $corner none none $registers [format %.1f $insertion] [format %.1f $skew]]
    }
  }
  foreach line [read_result [file join $dir ports_$lower.txt]] {
    if {[lrange $line 0 1] eq {forwarded cfg_clk_out}} {
      lassign $line - - - rise_early rise_late - fall_early fall_late
      lappend forwarded [list $corner {*}[lmap value [list $rise_early $rise_late $fall_early $fall_late] { format %.1f $value }]]
    }
  }
}
if {[llength $forwarded] != [llength $corners]} {
  error "no cfg_clk_out timing at every corner"
}

set out [open $output w]
puts $out ".. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run $run"
puts $out "   (make clock-table). Do not edit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Clock Corner "Pin to register, min (ps)" "Pin to register, max (ps)" "Registers" "Flat insertion (ps)" "Flat skew (ps)"} {
  puts $out "   [expr {$title eq "Clock" ? "* -" : "  -"}] $title"
}
foreach row $rows {
  set first 1
  foreach value $row {
    puts $out "   [expr {$first ? "* -" : "  -"}] $value"
    set first 0
  }
}
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach title {Corner "Rising edge, earliest (ps)" "Rising edge, latest (ps)" "Falling edge, earliest (ps)"
  "Falling edge, latest (ps)"} {
  puts $out "   [expr {$title eq "Corner" ? "* -" : "  -"}] $title"
}
foreach row $forwarded {
  set first 1
  foreach value $row {
    puts $out "   [expr {$first ? "* -" : "  -"}] $value"
    set first 0
  }
}
close $out
puts "clock table written to $output"
