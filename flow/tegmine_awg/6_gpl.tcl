source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 5_scan_swap
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# spine band, the rows between the south row and the north row
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach channel [channels] {
  set box [$channel getBBox]
  if {[$channel getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $south_top && [$box yMax] < $north_bottom} {
    lappend band_rows [$box yMin]
  }
}
set band_rows [lsort -integer -unique $band_rows]
if {[llength $band_rows] < 2} {
  error "no spine band between the channel rows"
}
set spine_bottom [lindex $band_rows 0]
set spine_top [expr {[lindex $band_rows end] + [dbu $row_height]}]
set spine_middle [lindex $band_rows [expr {[llength $band_rows] / 2}]]

# Each channel's spine stage and condition select are fenced in the band beside the middle of that channel,
# the south row's in the lower half and the north row's in the upper half, so its control and write-bus
# registers sit next to its pins. The rest of the band stays open. Left free, the select's multiplexer
# would go half way between the measurement register at the notch and the select register in the fence, and
# the select path would cross the band twice.
set index 0
foreach channel [channels] {
  set box [$channel getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {[dbu $spine_fence_width] / 2}]
  set region [odb::dbRegion_create $block "spine_$index"]
  $region setRegionType EXCLUSIVE
  if {[$channel getOrient] eq "R0"} {
    odb::dbBox_create $region [expr {$centre - $half}] $spine_bottom [expr {$centre + $half}] $spine_middle
  } else {
    odb::dbBox_create $region [expr {$centre - $half}] $spine_middle [expr {$centre + $half}] $spine_top
  }
  set group [odb::dbGroup_create $region "spine_$index"]
  set members 0
  foreach cell [spine_cells $index $channel] {
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no spine cells of channel $index match $spine_patterns"
  }
  puts "spine: channel $index fence holds $members cells"
  incr index
}

# The rows under the south row are kept for the DAC outputs, which the placement adds: the lowest two for
# the port buffers under their pins, the others for the repeaters beside the south row's DAC pins.
set channel_bottom [[$block getDieArea] yMax]
foreach channel [channels] {
  set channel_bottom [expr {min($channel_bottom, [[$channel getBBox] yMin])}]
}
set port_band [odb::dbRegion_create $block port_band]
$port_band setRegionType EXCLUSIVE
set repeater_band [odb::dbRegion_create $block repeater_band]
$repeater_band setRegionType EXCLUSIVE
set lowest [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set lowest [expr {min($lowest, [[$row getBBox] yMin])}]
}
set repeater_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $lowest + [dbu $row_height]} {
    odb::dbBox_create $port_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[$box yMax] <= $channel_bottom} {
    odb::dbBox_create $repeater_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr repeater_rows
  }
}
if {$repeater_rows == 0} {
  error "no rows under the south row for the DAC repeaters"
}
odb::dbGroup_create $port_band port_band
odb::dbGroup_create $repeater_band repeater_band

# The north band is kept for the north row's DAC repeaters, and the short rows in the west margin beside
# the north row for no cell at all.
set north_band [odb::dbRegion_create $block north_band]
$north_band setRegionType EXCLUSIVE
set margin [odb::dbRegion_create $block west_margin]
$margin setRegionType EXCLUSIVE
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[string match ROW_north_* [$row getName]]} {
    odb::dbBox_create $north_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[string match ROW_margin_* [$row getName]]} {
    odb::dbBox_create $margin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
odb::dbGroup_create $north_band north_band
odb::dbGroup_create $margin west_margin

global_placement -timing_driven -density $place_density
report_stage 6_gpl

save_stage 6_gpl
