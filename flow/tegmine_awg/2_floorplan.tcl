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
set spine_bottom [snap_up [expr {$south_margin + $channel_height + $channel_keepout_y}] $row_height]
set notch_y [format %.3f [expr {$spine_bottom + $spine_rows * $row_height}]]
set die_height [format %.3f [expr {$notch_y + $column_rows * $row_height}]]
set notch_x [snap_up [expr {$west_margin + $channel_width + $channel_gap / 2.0}] $layout_grid]
puts "outline: $count channels, die $die_width x $die_height, notch from ($notch_x, $notch_y)"

# The readout discriminator takes the northeast corner, so the die and core are one L-shaped polygon.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $::env(TRACKS)

# channel row
set index 0
foreach inst $channel_list {
  set x [format %.3f [expr {$west_margin + $index * $channel_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation $channel_orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Rows under the channels and in the gaps between them are removed, which leaves the spine band and the west column.
cut_rows -endcap_master $tap_cell -halo_width_x $channel_keepout_x -halo_width_y $channel_keepout_y \
  -row_min_width $row_min_width -row_min_height $row_min_height

# The top row of the spine band ends at the notch, where its upper rail would lie on the outline and get
# no metal. That row keeps only its part under the west column.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != [dbu $notch_y] || [$box xMax] <= [dbu $notch_x]} {
    continue
  }
  set site_master [$row getSite]
  set sites [expr {([dbu $notch_x] - [$box xMin]) / [$site_master getWidth]}]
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

# scan outputs level with the last channel's own scan outputs
set last [lindex $channel_list end]
foreach iterm [$last getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[string match {scan_out*} $pin]} {
    edge_pin $pin $pin_layer_horizontal E [pin_centre $iterm y]
  }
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

# AXI4-Lite, AXI4-Stream, clocks, resets and test on the west edge, from the top corner down
set layer [$tech findLayer $pin_layer_horizontal]
set step [expr {$pin_step_tracks * [microns [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]]}]
set position [expr {$die_height - $meas_corner_clearance}]
foreach port [ports_matching $west_pins] {
  edge_pin $port $pin_layer_horizontal W $position
  set position [expr {$position - $step}]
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
