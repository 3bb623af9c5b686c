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
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
}

# Each channel's spine stage and condition select are fenced in the band above the middle of that channel,
# so its control and write-bus registers sit next to its north pins. The rest of the band stays open.
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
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
  foreach pattern $spine_patterns {
    set pattern [format $pattern $index]
    dict for {name inst} $names {
      if {[string match $pattern $name]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "no spine cells of channel $index match $spine_patterns"
  }

  # The condition select's multiplexer has no register names, so it is found from the channel's condition
  # pins backwards to the registers. Left free, the placer puts it half way between the measurement register
  # at the notch and the select register in the fence, and the select path crosses the row twice.
  foreach pin $spine_cone_pins {
    foreach cell [fan_in_logic [$channel findITerm $pin]] {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr members
      }
    }
  }
  puts "spine: channel $index fence holds $members cells"
  incr index
}

global_placement -timing_driven -density $place_density
report_stage 6_gpl

save_stage 6_gpl
