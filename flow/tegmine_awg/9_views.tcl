source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl

set corner $::env(CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_timing_libraries $corner
read_liberty $::env(CHANNEL_LIB_$corner)
read_db $build_dir/final.odb

# as for the channel, the views are timed without the ports' driving cells
set in [open constraints/tegmine_awg.func.sdc]
set out [open $views/tegmine_awg.views.sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
source $::env(SET_RC)
run_hook load
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc $views/tegmine_awg.views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set name tegmine_awg_[string tolower $corner]
write_timing_model -library_name $name -cell_name tegmine_awg $views/$name.lib

if {$corner eq "SS"} {
  # The block keeps every layer over the L to itself, the supply layers included, and leaves the notch free.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch_x_dbu {}
  set notch_y_dbu {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x_dbu $x
      set notch_y_dbu $y
    }
  }
  if {$notch_x_dbu eq {}} {
    error "no inner corner in the die outline"
  }
  set parts [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y_dbu] \
    [list [$die xMin] $notch_y_dbu $notch_x_dbu [$die yMax]]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    foreach part $parts {
      odb::dbObstruction_create $block $layer {*}$part
    }
  }
  write_abstract_lef $views/tegmine_awg.lef.full

  # The abstract writer covers the bounding box of each layer, the notch too, so every obstruction of the
  # abstract is given again as the two rectangles.
  set rects [lmap part $parts {
    format "     RECT  %g %g %g %g ;" {*}[lmap value $part { expr {double($value) / $dbu} }]
  }]
  set in [open $views/tegmine_awg.lef.full]
  set out [open $views/tegmine_awg.lef w]
  set in_obs 0
  foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+\S+} $line]} {
      puts $out $line
      puts $out [join $rects \n]
      continue
    } elseif {$in_obs} {
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $views/tegmine_awg.lef.full
}
