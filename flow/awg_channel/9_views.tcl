source flow/common/flow.tcl
source flow/awg_channel/settings.tcl

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

read_timing_libraries $corner
read_db $build_dir/final.odb

# the views are timed without the ports' driving cells, which would otherwise count into every arc.
set in [open $build_dir/1_synth.sdc]
set out [open $views/awg_channel.views.sdc w]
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
read_sdc $views/awg_channel.views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set name awg_channel_[string tolower $corner]
write_timing_model -library_name $name -cell_name awg_channel $views/$name.lib

# the channel keeps M1 up to its highest signal layer to itself, also where placement leaves a layer empty,
# so these are blocked over the core. The pins lie in the margin outside it, and the top may cross on M6
# between the supply straps.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    scan $signal_layers {M%d-M%d} lowest highest
    for {set level 1} {$level <= $highest} {incr level} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef $views/awg_channel.lef.full

    # the threshold implants of thousands of cells would fill the abstract with rectangles that no router
    # reads, so each layer that is neither metal nor via is given as one rectangle over the die.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set outline [format "     RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set in [open $views/awg_channel.lef.full]
    set out [open $views/awg_channel.lef w]
    set in_obs 0
    set keep 1
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line all layer]} {
            set keep [regexp {^(M|V)[0-9]+$} $layer]
            if {!$keep} {
                puts $out $line
                puts $out $outline
                continue
            }
        } elseif {$in_obs && !$keep} {
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $views/awg_channel.lef.full
}
