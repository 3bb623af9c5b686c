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

# outline from the two channel rows
set channel_list [channels]
set count [llength $channel_list]
if {$count % [llength $channel_row_orients]} {
  error "$count channels do not fill [llength $channel_row_orients] rows"
}
set per_row [expr {$count / [llength $channel_row_orients]}]
set master [[lindex $channel_list 0] getMaster]
set channel_width [microns [$master getWidth]]
set channel_height [microns [$master getHeight]]
# each channel stands a whole number of M5 tracks from the last, so all their pins lie on the top's tracks
set channel_pitch [snap_up [expr {$channel_width + $channel_gap}] $channel_pitch_grid]
set row_length [expr {$per_row * $channel_pitch - ($channel_pitch - $channel_width)}]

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

# A band of rows under the south row holds a buffer for each DAC output below its pin, in two rows so that
# neighbours never push each other away, and a repeater below each of the south row's DAC pins. The south
# row stands above it a whole number of M2, M4 and M6 tracks from the die's edge, as its pins need.
set dac_outputs [expr {($channel_outputs - $scan_chains) / $count}]
set dac_buffer_master [[ord::get_db] findMaster $dac_port_buffer]
set repeater_master [[ord::get_db] findMaster $dac_repeater]
set repeater_width [expr {$per_row * $dac_outputs * [microns [$repeater_master getWidth]]}]
set port_rows [expr {2 + int(ceil($repeater_width / ($column_density * $row_length)))}]
set port_band_top [expr {$edge_row_margin + $port_rows * $row_height}]
set south_y [snap_up [expr {$port_band_top + $channel_keepout_y}] $channel_height_grid]
set spine_bottom [snap_up [expr {$south_y + $channel_height + $channel_keepout_y}] $row_height]

# The spine band between the rows holds the south row's fences in its lower half and the north row's in
# its upper half, each at its density. The north row is mirrored, so that its clock and control pins face
# the band, and its top edge stands on the track grid, since mirroring turns its side pins about it.
set fence_rows [expr {int(ceil($fence_area / ($spine_density * $spine_fence_width * $row_height)))}]
set spine_rows [expr {2 * $fence_rows}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set north_top [snap_up [expr {$spine_top + $channel_keepout_y + $channel_height}] $channel_height_grid]

# The north row's DAC pins face the north edge, so a band of rows above it holds a repeater for each.
set north_outputs [expr {($count - $per_row) * $dac_outputs}]
set north_rows [expr {int(ceil($north_outputs * [microns [$repeater_master getWidth]] / ($column_density * $row_length)))}]
set north_band_bottom [snap_up [expr {$north_top + $channel_height_grid + $channel_keepout_y}] $row_height]
set die_height [format %.3f [expr {$north_band_bottom + $north_rows * $row_height + $edge_row_margin}]]

# The west column beside the south row holds the rest of the top's cells and the west and notch port
# buffers. The north row starts at the west margin, so the south row stands a column's width further east,
# and the notch takes the north-east corner beside the north row. The notch starts one row above the band,
# because a rail on its edge would lie half outside the die.
set column_height [expr {$spine_bottom - $port_band_top}]
set column_width [expr {max($row_min_width + $channel_keepout_x, $column_area / ($column_density * $column_height))}]
set south_x [snap_up [expr {$column_width + $channel_keepout_x}] $channel_pitch_grid]
set die_width [snap_up [expr {$south_x + $row_length + $east_margin}] $layout_grid]
set notch_x [snap_up [expr {$west_margin + $row_length + $channel_gap / 2.0}] $layout_grid]
set notch_y [format %.3f [expr {$spine_top + $row_height}]]

# The west edge holds its pins from the clock pins in the band down the column.
set pin_step [expr {$pin_step_tracks * [microns [[$tech findLayer $pin_layer_horizontal] getPitch]]}]
set clock_top [expr {($spine_bottom + $spine_top) / 2.0 + $pin_step * ([llength $west_clock_pins] - 1) / 2.0}]
set west_ports [ports_matching $west_pins]
set pins_bottom [expr {$clock_top - $pin_step * ([llength $west_clock_pins] + [llength $west_ports])}]
if {$pins_bottom < $port_band_top} {
  error "the west edge holds [llength $west_ports] pins only down to $pins_bottom um"
}
puts [format "contents: fence %.1f um2 (largest of %d) at %.0f%%, column %.1f um2 at %.0f%%, %d DAC buffers a channel" \
  $fence_area $count [expr {100 * $spine_density}] $column_area [expr {100 * $column_density}] $dac_outputs]
puts [format "rows: port band %d, spine band %d, north band %d, west column %.2f um wide" $port_rows $spine_rows $north_rows $column_width]
puts "outline: $count channels in two rows, die $die_width x $die_height, notch from ($notch_x, $notch_y)"

# The readout discriminator takes the northeast corner, so the die and core are one L-shaped polygon.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $::env(TRACKS)

# The north row's top edge, about which mirroring turns the channel's side pins, moves up until those pins
# lie on the top's tracks.
proc mirrored_on_tracks {top} {
  set block [ord::get_db_block]
  foreach mterm [$::master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set box [$mterm getBBox]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines step
    if {($top - ([$box yMin] + [$box yMax]) / 2 - $origin) % $step} {
      return 0
    }
  }
  return 1
}
set top [dbu $north_top]
while {![mirrored_on_tracks $top]} {
  incr top
}
set north_y [format %.4f [expr {[microns $top] - $channel_height}]]

# channel rows: channel 0 at the south-west, the north row from the west again
set index 0
foreach inst $channel_list {
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  if {$row == 0} {
    set x [expr {$south_x + $column * $channel_pitch}]
    set y $south_y
  } else {
    set x [expr {$west_margin + $column * $channel_pitch}]
    set y $north_y
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] \
    -orientation [lindex $channel_row_orients $row] -exact
  $inst setPlacementStatus FIRM
  incr index
}

# every channel pin on the top's tracks
foreach inst $channel_list {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin lines step
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin lines step
    }
    if {($centre - $origin) % $step} {
      error "[$inst getName]/[[$iterm getMTerm] getName] lies off the [$layer getName] tracks"
    }
  }
}

# Rows under and between the channels are removed, which leaves the port band, the west column and the
# spine band.
cut_rows -endcap_master $tap_cell -halo_width_x $channel_keepout_x -halo_width_y $channel_keepout_y \
  -row_min_width $row_min_width -row_min_height $row_min_height

# Rows keep off the outline, because a rail on the die's edge would lie half outside it with its vias,
# and the router treats the notch as an obstruction, against which a rail's end breaks the end-of-line
# rule. No row stands above the spine band.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $edge_row_margin] || [$box yMax] > [dbu $spine_top]} {
    odb::dbRow_destroy $row
  }
}

# the port band's rows run the die's whole width
set site_master [[lindex [$block getRows] 0] getSite]
set sites [expr {[dbu $die_width] / [$site_master getWidth]}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= [dbu $port_band_top]} {
    odb::dbRow_destroy $row
  }
}
proc new_row {name x y sites} {
  set site_master [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set orient [expr {($y / [dbu $::row_height]) % 2 ? "MX" : "R0"}]
  odb::dbRow_create [ord::get_db_block] $name $site_master $x $y $orient HORIZONTAL $sites [$site_master getWidth]
}
for {set row 0} {$row < $port_rows} {incr row} {
  new_row "ROW_port_$row" 0 [expr {[dbu $edge_row_margin] + $row * [dbu $row_height]}] $sites
}

# The north band's rows end short of the notch. Short rows in the west margin carry the row grid on from
# the spine band to the north band, because the sign-off legality check indexes the rows as one grid from
# the lowest and stops at a gap. The placement keeps them empty.
set north_sites [expr {([dbu $notch_x] - [dbu $notch_clearance]) / [$site_master getWidth]}]
for {set row 0} {$row < $north_rows} {incr row} {
  new_row "ROW_north_$row" 0 [expr {[dbu $north_band_bottom] + $row * [dbu $row_height]}] $north_sites
}
set margin_sites [expr {([dbu $west_margin] - [dbu $channel_keepout_x]) / [$site_master getWidth]}]
for {set y [dbu $spine_top]} {$y < [dbu $north_band_bottom]} {incr y [dbu $row_height]} {
  new_row "ROW_margin_$y" 0 $y $margin_sites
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

# DAC buses on the south edge in channel order, each in its channel's pin order, half a port buffer's width
# apart. The north row's buses stand under the middle of their own channels, because their nets cross
# both rows, and the south row's are packed from the west, as far as the order allows.
set dac_pitch [snap_up [expr {[microns [$dac_buffer_master getWidth]] / 2.0 + 0.2}] $channel_pitch_grid]
set start $south_x
set index 0
foreach inst $channel_list {
  set bus {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "dac_valid"} {
      set port "dac_valid\[$index\]"
    } elseif {[regexp {^dac_data\[([0-9]+)\]$} $pin -> bit]} {
      set port "dac_data\[[expr {32 * $index + $bit}]\]"
    } else {
      continue
    }
    lappend bus [list $port [pin_centre $iterm x]]
  }
  set width [expr {[llength $bus] * $dac_pitch}]
  if {$index >= $per_row} {
    set box [$inst getBBox]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set start [expr {max($start, $centre - $width / 2)}]
  }
  set position [expr {$start + $dac_pitch / 2}]
  foreach entry [lsort -real -index 1 $bus] {
    edge_pin [lindex $entry 0] $pin_layer_vertical S $position
    set position [expr {$position + $dac_pitch}]
  }
  set start [expr {$start + $width + $dac_pitch}]
  incr index
}
if {$start > $die_width} {
  error "the DAC buses run past the die's east edge"
}

# scan outputs on the east edge, centred on the spine band, whose east end holds their buffers
set scan_outputs [ports_matching {scan_out*}]
set position [expr {($spine_bottom + $spine_top) / 2.0 + $pin_step * ([llength $scan_outputs] - 1) / 2.0}]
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

# AXI4-Lite, AXI4-Stream, resets and test on the west edge, down the column from the clock pins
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
