source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 7_scan_stitch
set_dont_use $dont_use_cells

# port buffers, next to their pins
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each DAC buffer goes into the port band straight below its pin, neighbours in alternate rows. The scan_out buffers stay by their pins
# at the east end of the spine band, where the legalizer finds rows.
set block [ord::get_db_block]
set band [$block findGroup port_band]
set band_y [[$block getDieArea] yMax]
foreach box [[$block findRegion port_band] getBoundaries] {
  set band_y [expr {min($band_y, [$box yMin])}]
}
# the DAC port buffers are the stronger kind
set dac_buffer_master [[ord::get_db] findMaster $dac_port_buffer]
foreach bterm [$block getBTerms] {
  if {[string match {dac_*} [$bterm getName]]} {
    [net_driver [$bterm getNet]] swapMaster $dac_buffer_master
  }
}

set dac_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {dac_*} [$bterm getName]]} {
    lappend dac_ports [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $bterm]
  }
}

# The buffers are set down site by site in the band's two rows, west to east, each in the row where it
# lands nearest its pin beside the taps and the buffer before it, and locked there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_y [list $band_y [expr {$band_y + [dbu $row_height]}]]
set taken [dict create $band_y {} [lindex $row_y 1] {}]
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {[dict exists $taken $y] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set row_end [dict create $band_y 0 [lindex $row_y 1] 0]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach entry [lsort -integer -index 0 $dac_ports] {
  set bterm [lindex $entry 1]
  set buffer [net_driver [$bterm getNet]]
  if {[[$buffer getMaster] isBlock]} {
    error "[$bterm getName] has no port buffer"
  }
  set width [[$buffer getMaster] getWidth]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set ideal [expr {([$pin xMin] + [$pin xMax] - $width) / 2 / $site_width * $site_width}]
  set best ""
  foreach y $row_y {
    set x [expr {max($ideal, [dict get $row_end $y])}]
    foreach interval [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {($high + $site_width - 1) / $site_width * $site_width}]
      }
    }
    if {$best eq "" || $x - $ideal < [lindex $best 0] - $ideal} {
      set best [list $x $y]
    }
  }
  lassign $best x y
  $buffer setOrient [dict get $row_orient $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus LOCKED
  $band addInst $buffer
  dict set row_end $y [expr {$x + $width}]
}

# The DAC ports stand in channel order along the south row, up to two channels' widths from their pins, and
# the channels' own output drivers are weak. So each DAC pin gets a repeater straight beside it, under the
# south row and in the north band over the north row, and repair buffers the north row's nets across the
# spine band.

# Timing-driven placement has already buffered some of these nets, with cells over the channels that the
# legalizer takes far away, so those buffers are removed first.
set placed_buffers {}
foreach channel [channels] {
  foreach channel_pin [$channel getITerms] {
    if {![string match dac_* [[$channel_pin getMTerm] getName]]} {
      continue
    }
    set net [$channel_pin getNet]
    while {1} {
      set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
      if {[llength $sinks] != 1} {
        error "[$net getName] has [llength $sinks] sinks"
      }
      set sink [lindex $sinks 0]
      if {[llength [[[$sink findITerm Y] getNet] getBTerms]]} {
        break
      }
      if {![regexp {^(BUF|HB)} [[$sink getMaster] getName]]} {
        error "[$net getName] runs into [$sink getName] ([[$sink getMaster] getName])"
      }
      lappend placed_buffers [$sink getName]
      set net [[$sink findITerm Y] getNet]
    }
  }
}
if {[llength $placed_buffers]} {
  remove_buffers {*}$placed_buffers
}
puts "ports: [llength $placed_buffers] buffers from placement taken off the DAC nets"

set north_band [$block findGroup north_band]
set north_y [[$block getDieArea] yMax]
foreach box [[$block findRegion north_band] getBoundaries] {
  set north_y [expr {min($north_y, [$box yMin])}]
}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach channel [channels] {
  if {[$channel getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [[$channel getBBox] yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [[$channel getBBox] yMin])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2 / [dbu $row_height] * [dbu $row_height]}]
set repeater_master [[ord::get_db] findMaster $dac_repeater]
set band_repeater_master [[ord::get_db] findMaster $dac_band_repeater]
set repeaters 0
foreach channel [channels] {
  if {[$channel getOrient] eq "R0"} {
    set group [$block findGroup repeater_band]
    set y [lindex [lsort -integer [lmap box [[$block findRegion repeater_band] getBoundaries] { $box yMin }]] 0]
  } else {
    set group $north_band
    set y $north_y
  }
  # the south row's repeaters drive their lateral wires to the port buffers alone, since a buffer that repair
  # adds there can only be legalized far away, outside the band under the row
  set prefix [expr {[$channel getOrient] eq "R0" ? "dac_driver" : "dac_repeater"}]
  foreach channel_pin [$channel getITerms] {
    if {![string match dac_* [[$channel_pin getMTerm] getName]]} {
      continue
    }
    set output_net [$channel_pin getNet]
    set port_buffer_x [lindex [[lindex [lmap iterm [$output_net getITerms] \
      { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0] getLocation] 0]
    set pin [$channel_pin getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax] - [$repeater_master getWidth]) / 2}]
    set stages [list [list $pin_x $y $group $repeater_master]]
    if {[$channel getOrient] ne "R0"} {
      # a second, stronger repeater in the spine band, half way along the rest of the net
      lappend stages [list [expr {($pin_x + $port_buffer_x) / 2}] $spine_y "" $band_repeater_master]
    }
    foreach stage $stages {
      lassign $stage x stage_y stage_group stage_master
      set repeater [odb::dbInst_create $block $stage_master "${prefix}_$repeaters"]
      set net [odb::dbNet_create $block "${prefix}_${repeaters}_in"]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output_net
      $repeater setLocation $x $stage_y
      $repeater setPlacementStatus PLACED
      if {$stage_group ne ""} {
        $stage_group addInst $repeater
      }
      incr repeaters
    }
  }
}
puts "ports: $repeaters DAC repeaters"
global_connect
keep_channel_outputs
set_dont_touch [get_cells {dac_repeater_* dac_driver_*}]
set_dont_touch [get_nets {dac_repeater_*_in dac_driver_*_in}]

# Repair leaves nets under case analysis alone, so scan_en is freed while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name input_scan_en -net_name scan_en_tree
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
# the DAC repeaters stay where they split the nets
foreach inst [$block getInsts] {
  if {[regexp {^dac_(repeater|driver)_} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_place.electrical.txt
report_wns > $build_dir/reports/8_place.clocks.txt
foreach clock {core_clk cfg_clk cfg_clk_out load_clk} {
  report_checks -path_delay max -group_path_count 1 -to [get_clocks $clock] -format end >> $build_dir/reports/8_place.clocks.txt
}

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells: $total standard cells, [format %.1f [expr {100.0 * $slvt / $total}]]% SLVT"

write_def $build_dir/placed.def
save_stage 8_place
