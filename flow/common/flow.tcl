proc read_libraries {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_timing_libraries $corner
}

proc read_timing_libraries {corner} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc run_hook {name} {
    set hook $::env(HOOK_DIR)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# open the database of an earlier stage at the slow corner, with its constraints and wire values
proc load_stage {stage} {
    read_timing_libraries SS
    read_db $::build_dir/$stage.odb
    read_sdc $::build_dir/1_synth.sdc
    source $::env(SET_RC)
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    run_hook load
}

proc save_stage {stage} {
    write_def $::build_dir/$stage.def
    write_db $::build_dir/$stage.odb
}

proc report_stage {stage} {
    set file $::build_dir/reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_design_area >> $file
}
