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
    if {![file exists $hook]} {
        return 0
    }
    uplevel #0 [list source $hook]
    return 1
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

# from the clock tree on, setup is repaired at the slow corner and hold at the slow and fast ones
proc read_corner_libraries {} {
    define_corners ss ff
    foreach {corner name} {ss SS ff FF} {
        set macros $::env(MACRO_LIBS)
        if {[info exists ::block_libraries($name)]} {
            set macros $::block_libraries($name)
        }
        foreach lib [concat $::env(LIBS_$name) $macros] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage_corners {stage} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    read_sdc $::build_dir/1_synth.sdc
    source $::env(SET_RC)
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    run_hook load
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# instances of the named masters
proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

# centre of an instance pin's first shape, in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# after the tree: clocks propagated, and the port budgets read again against the tree's mean arrival
proc load_routing_stage {stage} {
    load_stage_corners $stage
    set ::clock_tree_built 1
    read_constraints_again
}

# The port budgets count from the register whose clock arrives nearest the mean, which the SDC finds when
# it is read. Reading it drops the parasitics, so they are made first, the SDC read, and made again.
proc read_constraints_again {args} {
    if {[llength $args]} {
        {*}$args
    }
    read_sdc $::build_dir/1_synth.sdc
    set_propagated_clock [all_clocks]
    free_scan_enable
    if {[info procs flow_constraints] ne ""} {
        flow_constraints
    }
    if {[llength $args]} {
        {*}$args
    }
}

# extracted parasitics, handed to the timer
# In shift mode scan_en is a timed input of scan_clk, which reaches the registers through the core_clk tree.
# The flow reads the functional SDC alone, so it frees scan_en and gives it the shift mode's hold budget
# on core_clk, to have its paths repaired for hold too. Its setup is left to the 10 ns of scan_clk, so the
# flow checks none.
proc free_scan_enable {} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 $port
    set_input_delay {*}[at_mean_arrival core_clk] -max 0 $port
    set_false_path -setup -from $port
    # Scan data pins are timed for setup on scan_clk in shift mode, where the chains' hops between clock
    # leaves can run far. Here they are timed for hold alone, but for the hops out of the lockup latches,
    # which keep the bound that the constraints give them.
    set bounded [dict create]
    foreach pin [lockup_hop_ends] {
        dict set bounded [get_full_name $pin] 1
    }
    set data_pins {}
    foreach pin [get_pins -quiet */SI] {
        if {![dict exists $bounded [get_full_name $pin]]} {
            lappend data_pins $pin
        }
    }
    set_false_path -setup -to $data_pins
}

# the scan data pins that the lockup latches drive, through the buffers of repair
proc lockup_hop_ends {} {
    set ends {}
    set pending [get_pins -quiet scan_lockup_*/Q]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load name] eq "SI"} {
                lappend ends $load
            }
        }
    }
    return $ends
}

proc extract {} {
    if {[run_hook extract]} {
        return
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build_dir/extracted.spef
    read_spef $::build_dir/extracted.spef
}

# Parasitics from the open extractor, run on the layout's DEF as sign-off runs it. The router's own extractor
# reads the wide clock wires differently. Blocks' LEFs come in lefs.
proc read_open_parasitics {name {lefs {}}} {
    set def $::build_dir/$name.def
    set spef $::build_dir/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) $lefs
    file delete $spef
    exec {*}$::env(EXTRACT) flow/common/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef
}

# setup at the slow corner and hold at both, on the parasitics in hand
proc report_corners {stage} {
    set file $::build_dir/reports/$stage.timing.txt
    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
    foreach corner {ss ff} {
        report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded >> $file
    }
    foreach corner {ss ff} {
        puts "$stage $corner: setup WNS [format %.1f [worst_slack -corner $corner -max]],\
            hold WNS [format %.1f [worst_slack -corner $corner -min]]"
    }
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/reports/$stage.electrical.txt
}
