source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

read_libraries SS
read_lef $::env(CHANNEL_LEF)
read_liberty $::env(CHANNEL_LIB_SS)
read_verilog $build_dir/1_synth.v
link_design $top
read_sdc $build_dir/1_synth.sdc
source $::env(SET_RC)

set block [ord::get_db_block]
set tech [$block getTech]

# outline from the channel row
set channel_list [channels]
set count [llength $channel_list]
set master [[lindex $channel_list 0] getMaster]
set channel_width [microns [$master getWidth]]
set channel_height [microns [$master getHeight]]
# each channel stands a whole number of M5 tracks from the last, so all their pins lie on the top's tracks
set channel_pitch [snap_up [expr {$channel_width + $channel_gap}] $channel_pitch_grid]
set row_length [expr {$count * $channel_pitch - ($channel_pitch - $channel_width)}]
set die_width [snap_up [expr {$west_margin + $row_length + $east_margin}] $layout_grid]
set notch_x [snap_up [expr {$west_margin + $channel_width + $channel_gap / 2.0}] $layout_grid]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# contents of the port band, the spine fences and the west column, with each flop at its scan twin's size
proc cell_area {master} {
  foreach {flop scan} $::scan_flop_twins {
    if {[string match ${flop}_* [$master getName]]} {
      set master [[ord::get_db] findMaster [string map [list $flop $scan] [$master getName]]]
      break
    }
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_area [cell_area $buffer_master]

set top_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set top_area [expr {$top_area + [cell_area [$inst getMaster]]}]
  }
}
set channel_outputs 0
set other_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {dac_*} [$bterm getName]] || [string match {scan_out*} [$bterm getName]]} {
    incr channel_outputs
  } elseif {[$bterm getSigType] eq "SIGNAL"} {
    incr other_ports
  }
}

set fence_area 0.0
set fenced_total 0.0
set index 0
foreach channel $channel_list {
  set area 0.0
  foreach inst [spine_cells $index $channel] {
    set area [expr {$area + [cell_area [$inst getMaster]]}]
  }
  set fence_area [expr {max($fence_area, $area)}]
  set fenced_total [expr {$fenced_total + $area}]
  incr index
}
set column_area [expr {$top_area - $fenced_total + $other_ports * $buffer_area}]

# One band of rows under the channel row holds a buffer for each DAC output, below its channel's pin.
# The channel stands above it a whole number of M2, M4 and M6 tracks from the die's edge, as its pins need.
set dac_outputs [expr {($channel_outputs - $scan_chains) / $count}]
set port_rows [expr {int(ceil($dac_outputs * [microns [$buffer_master getWidth]] / ($column_density * $channel_width)))}]
set port_band_top [expr {$edge_row_margin + $port_rows * $row_height}]
set channel_y [snap_up [expr {$port_band_top + $channel_keepout_y}] $channel_height_grid]
set spine_bottom [snap_up [expr {$channel_y + $channel_height + $channel_keepout_y}] $row_height]

# The spine band holds the largest fence at its density, plus its top row, which is trimmed at the notch.
# The column above it holds the rest of the top's cells and the west and notch port buffers.
set fence_rows [expr {int(ceil($fence_area / ($spine_density * $spine_fence_width * $row_height)))}]
set spine_rows [expr {$fence_rows + 1}]
set column_width [expr {$notch_x - $notch_clearance}]
set column_rows [expr {int(ceil($column_area / ($column_density * $column_width * $row_height)))}]
set notch_y [format %.3f [expr {$spine_bottom + $spine_rows * $row_height}]]

# The west edge must also hold its pins, from the top corner down to the clock pins in the spine band.
set pin_step [expr {$pin_step_tracks * [microns [[$tech findLayer $pin_layer_horizontal] getPitch]]}]
set clock_top [expr {($spine_bottom + $notch_y) / 2.0 + $pin_step * ([llength $west_clock_pins] - 1) / 2.0}]
set west_ports [ports_matching $west_pins]
set pins_top [expr {$clock_top + $pin_step * ([llength $west_ports] + 1) + $meas_corner_clearance}]
set pin_rows [expr {int(ceil(($pins_top - $edge_row_margin - $notch_y) / $row_height - 1e-9))}]
set column_rows [expr {max($column_rows, $pin_rows)}]
set die_height [format %.3f [expr {$notch_y + $column_rows * $row_height + $edge_row_margin}]]
puts [format "contents: fence %.1f um2 (largest of %d) at %.0f%%, column %.1f um2 at %.0f%%, %d DAC buffers a channel" \
  $fence_area $count [expr {100 * $spine_density}] $column_area [expr {100 * $column_density}] $dac_outputs]
puts "rows: port band $port_rows, spine band $spine_rows, west column $column_rows ($pin_rows for its [llength $west_ports] pins)"
puts "outline: $count channels, die $die_width x $die_height, notch from ($notch_x, $notch_y)"

# The readout discriminator takes the northeast corner, so the die and core are one L-shaped polygon.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $::env(TRACKS)

# channel row
set index 0
foreach inst $channel_list {
  set x [format %.3f [expr {$west_margin + $index * $channel_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation $channel_orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Rows under the channels and in the gaps between them are removed, which leaves the port band, the spine
# band and the west column.
cut_rows -endcap_master $tap_cell -halo_width_x $channel_keepout_x -halo_width_y $channel_keepout_y \
  -row_min_width $row_min_width -row_min_height $row_min_height

# Rows keep off the outline, because a rail on the die's edge would lie half outside it with its vias,
# and the router treats the notch as an obstruction, against which a rail's end breaks the end-of-line
# rule. The top row of the spine band, whose upper rail would lie on the notch's south edge, keeps only
# its part under the west column.
set block [ord::get_db_block]
set row_end [dbu $column_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $edge_row_margin] || [$box yMax] > [dbu $die_height] - [dbu $edge_row_margin]} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= [dbu $notch_y] - [dbu $row_height] || [$box xMax] <= $row_end} {
    continue
  }
  set site_master [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site_master getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient $direction $sites $spacing
  }
}

# cut_rows takes out every row under the channel row, so the port band's rows are made again
set site_master [[lindex [$block getRows] 0] getSite]
set sites [expr {[dbu $die_width] / [$site_master getWidth]}]
for {set row 0} {$row < $port_rows} {incr row} {
  set y [expr {[dbu $edge_row_margin] + $row * [dbu $row_height]}]
  set orient [expr {($y / [dbu $row_height]) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block "ROW_port_$row" $site_master 0 $y $orient HORIZONTAL $sites [$site_master getWidth]
}

# Short rows in the west margin carry the row grid on from the port band to the spine band, because the
# sign-off legality check indexes the rows as one grid from the lowest and stops at a gap. The placement
# keeps them empty.
set margin_sites [expr {([dbu $west_margin] - [dbu $channel_keepout_x]) / [$site_master getWidth]}]
set margin_top [dbu $spine_bottom]
for {set y [dbu $port_band_top]} {$y < $margin_top} {incr y [dbu $row_height]} {
  set orient [expr {($y / [dbu $row_height]) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block "ROW_margin_$y" $site_master 0 $y $orient HORIZONTAL $margin_sites [$site_master getWidth]
}

# pins
proc track_position {layer position} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin lines step
  return [expr {$origin + round(([dbu $position] - $origin) / double($step)) * $step}]
}

proc edge_pin {name layer_name side position} {
  global die_width notch_x notch_y pin_length
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set layer [[$block getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set centre [track_position $layer $position]
  set length [dbu $pin_length]
  switch $side {
    W { set box [list 0 [expr {$centre - $half}] $length [expr {$centre + $half}]] }
    E { set box [list [expr {[dbu $die_width] - $length}] [expr {$centre - $half}] [dbu $die_width] [expr {$centre + $half}]] }
    S { set box [list [expr {$centre - $half}] 0 [expr {$centre + $half}] $length] }
    notch_west { set box [list [expr {[dbu $notch_x] - $length}] [expr {$centre - $half}] [dbu $notch_x] [expr {$centre + $half}]] }
    notch_south { set box [list [expr {$centre - $half}] [expr {[dbu $notch_y] - $length}] [expr {$centre + $half}] [dbu $notch_y]] }
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

proc pin_centre {iterm axis} {
  set box [$iterm getBBox]
  if {$axis eq "x"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DAC buses straight below each channel's own pins, in channel order
set index 0
foreach inst $channel_list {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "dac_valid"} {
      set port "dac_valid\[$index\]"
    } elseif {[regexp {^dac_data\[([0-9]+)\]$} $pin -> bit]} {
      set port "dac_data\[[expr {32 * $index + $bit}]\]"
    } else {
      continue
    }
    edge_pin $port $pin_layer_vertical S [pin_centre $iterm x]
  }
  incr index
}

# scan outputs on the east edge, centred on the spine band, whose east end holds their buffers
set scan_outputs [ports_matching {scan_out*}]
set position [expr {($spine_bottom + $notch_y) / 2.0 + $pin_step * ([llength $scan_outputs] - 1) / 2.0}]
foreach port $scan_outputs {
  edge_pin $port $pin_layer_horizontal E $position
  set position [expr {$position - $pin_step}]
}

# measurement bus on the notch's two inner edges, from the corner outwards
set layer [$tech findLayer $pin_layer_horizontal]
set step [expr {$meas_step_tracks * [microns [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]]}]
set position [expr {$notch_y + $meas_corner_clearance}]
foreach port $notch_west_pins {
  edge_pin $port $pin_layer_horizontal notch_west $position
  set position [expr {$position + $step}]
}
set layer [$tech findLayer $pin_layer_vertical]
set step [expr {$meas_step_tracks * [microns [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]]}]
set position [expr {$notch_x + $meas_corner_clearance}]
foreach port $notch_south_pins {
  edge_pin $port $pin_layer_vertical notch_south $position
  set position [expr {$position + $step}]
}

# Clock pins side by side at the height of the spine band, where the core_clk trunk starts along the band.
set position $clock_top
foreach port $west_clock_pins {
  edge_pin $port $pin_layer_horizontal W $position
  set position [expr {$position - $pin_step}]
}

# AXI4-Lite, AXI4-Stream, resets and test on the west edge, from the top corner down to the clock pins
set position [expr {$die_height - $meas_corner_clearance}]
foreach port $west_ports {
  edge_pin $port $pin_layer_horizontal W $position
  set position [expr {$position - $pin_step}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}


save_stage 2_floorplan
