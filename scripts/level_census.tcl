read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns2 {value} {
  expr {double($value) / $::dbu / $::dbu}
}

# The die is the L itself, since the block has no pad ring, so its polygon is the core area.
set points [[$block getDieAreaPolygon] getPoints]
set sum 0.0
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
  set sum [expr {$sum + double($x1) * $y2 - double($x2) * $y1}]
}
set die_area [microns2 [expr {abs($sum) / 2}]]

# Hold repair names its buffers hold*. A delay cell (HB*, DLY*) under any other name is counted as a hold fix
# too, but apart, because setup repair has been seen to take HB cells as plain buffers.
set figures [dict create cells 0 cell_area 0.0 slvt 0 slvt_area 0.0 taps 0 tap_area 0.0 \
  macros 0 macro_area 0.0 channels 0 channel_area 0.0 hold 0 hold_area 0.0 delay 0 delay_area 0.0 unplaced 0]
set delay_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [microns2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {![$inst isPlaced]} {
    dict incr figures unplaced
  }
  if {$name eq $::env(CHANNEL_LEVEL)} {
    dict incr figures channels
    dict set figures channel_area [expr {[dict get $figures channel_area] + $area}]
    continue
  }
  if {[$master isBlock]} {
    dict incr figures macros
    dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      continue
    }
  }
  dict incr figures cells
  dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
  if {[string match *_SL $name]} {
    dict incr figures slvt
    dict set figures slvt_area [expr {[dict get $figures slvt_area] + $area}]
  }
  if {[string match hold* [$inst getName]]} {
    dict incr figures hold
    dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
  } elseif {[regexp {^(HB|DLY)} $name]} {
    dict incr figures delay
    dict set figures delay_area [expr {[dict get $figures delay_area] + $area}]
    regexp {^[A-Za-z_]+} [$inst getName] prefix
    dict incr delay_names $prefix*
  }
}

if {[dict get $figures cells] == 0} {
  error "no standard cells in $::env(CENSUS_ODB)"
}
set out [open $::env(CENSUS_RESULT) w]
puts $out [list level [$block getName]]
puts $out [list source $::env(CENSUS_ODB)]
puts $out [list die_area $die_area]
dict for {key value} $figures {
  puts $out [list $key $value]
}
puts $out [list delay_names $delay_names]
puts $out complete
close $out
puts "census of [$block getName]: [dict get $figures cells] cells, [format %.1f [dict get $figures cell_area]] um2,\
  [dict get $figures hold] hold buffers, [dict get $figures delay] other delay cells, [dict get $figures slvt] SLVT"
