source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 5_scan_swap

set block [ord::get_db_block]

# spine band, the rows between the channel row and the notch
set spine_bottom [[$block getDieArea] yMax]
set spine_top [[$block getDieArea] yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$y > [[$block getDieArea] yMin] && $y < [[$block getDieArea] yMax]} {
    set spine_top $y
  }
}
set channel_top 0
foreach channel [channels] {
  set channel_top [expr {max($channel_top, [[$channel getBBox] yMax])}]
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $channel_top} {
    set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  }
}

# Each channel's spine stage and condition select are fenced in the band above the middle of that channel,
# so its control and write-bus registers sit next to its north pins. The rest of the band stays open.
# Left free, the select's multiplexer would go half way between the measurement register at the notch and
# the select register in the fence, and the select path would cross the row twice.
set index 0
foreach channel [channels] {
  set box [$channel getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {[dbu $spine_fence_width] / 2}]
  set region [odb::dbRegion_create $block "spine_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$centre - $half}] $spine_bottom [expr {$centre + $half}] $spine_top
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

# The port band under the channel row is kept for the DAC buffers, which the placement adds, and the short
# rows in the west margin beside the channel row for no cell at all.
set channel_bottom [[$block getDieArea] yMax]
foreach channel [channels] {
  set channel_bottom [expr {min($channel_bottom, [[$channel getBBox] yMin])}]
}
set port_band [odb::dbRegion_create $block port_band]
$port_band setRegionType EXCLUSIVE
set margin [odb::dbRegion_create $block west_margin]
$margin setRegionType EXCLUSIVE
set port_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_bottom} {
    odb::dbBox_create $port_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr port_rows
  } elseif {[$box yMin] < $channel_top} {
    odb::dbBox_create $margin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {$port_rows == 0} {
  error "no rows under the channel row for the port buffers"
}
odb::dbGroup_create $port_band port_band
odb::dbGroup_create $margin west_margin

global_placement -timing_driven -density $place_density
report_stage 6_gpl

save_stage 6_gpl
