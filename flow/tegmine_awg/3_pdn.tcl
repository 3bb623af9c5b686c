source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl
load_top_stage 2_floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the top's own rows, straps up to the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Two M9 straps of each net run under every bump column, so each 16 um pad lands on both of its own.
foreach {net centre} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
  foreach shift $bump_strap_offsets {
    set offset [expr {$centre + $shift - $m9_strap_width / 2}]
    add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $bump_pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# channels: their M6 supply pins meet the M7 straps
define_pdn_grid -name channels -voltage_domains CORE -macro -cells $channel_master \
  -halo [list $channel_keepout_x $channel_keepout_y $channel_keepout_x $channel_keepout_y]
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# The grid generator takes the pin straps 9 nm past the die's south and north edges, so every supply
# shape and pin is trimmed to the die.
set die [$block getDieArea]
proc trimmed_to_die {box die} {
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set trimmed [trimmed_to_die $box $die]
      if {![$box isVia] && $trimmed ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$trimmed $shape
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set trimmed [trimmed_to_die $box $die]
        if {$trimmed ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set layer [$box getTechLayer]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$trimmed
        }
      }
    }
  }
}

# Bump sources, one VDD and one VSS pad in each cell of the bump grid. A pad that the die's north edge or
# the notch would cut moves south until it fits, as long as it stays in its own cell, because the north row
# of cells is too short for the VSS pads at their grid places. The points lie on the centre lines of the M9
# straps of the pad's net under the pad, as the database holds them.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}
set half [expr {$bump_size / 2}]

foreach net {VDD VSS} {
  set m9_straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps($net) [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}

set sources [open $build_dir/reports/power_sources.txt w]
foreach {net x_centre y_centre} [list VDD [expr {$bump_pitch / 4}] [expr {$bump_pitch / 4}] \
                                       VSS [expr {3 * $bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  for {set x $x_centre} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set north [expr {$x + $half > $notch_x ? $notch_y : $die_height}]
    for {set cell_y 0.0} {$cell_y < $north} {set cell_y [expr {$cell_y + $bump_pitch}]} {
      set y [expr {min($cell_y + $y_centre, $north - $half)}]
      if {$y - $half < $cell_y} {
        continue
      }
      set under {}
      foreach strap $m9_straps($net) {
        lassign $strap x1 x2
        if {$x1 >= $x - $half && $x2 <= $x + $half} {
          lappend under [expr {($x1 + $x2) / 2}]
        }
      }
      if {[llength $under] != [llength $bump_strap_offsets]} {
        error "$net pad at $x $y lies on [llength $under] M9 straps of its net"
      }
      foreach strap_x $under {
        foreach along $bump_point_offsets {
          puts $sources [format "%s M9 %.3f %.3f" $net $strap_x [expr {$y + $along}]]
        }
      }
    }
  }
}
close $sources

save_stage 3_pdn
