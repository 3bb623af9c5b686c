set level $::env(FLOW_CHECK_LEVEL)
source flow/common/flow.tcl
source flow/$level/settings.tcl
if {[file exists flow/$level/layout.tcl]} {
    source flow/$level/layout.tcl
}

set mode [expr {[info exists ::env(FLOW_CHECK_MODE)] ? $::env(FLOW_CHECK_MODE) : "func"}]
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
} elseif {[file exists $build_dir/final.odb]} {
    set database $build_dir/final.odb
} else {
    set database $build_dir/8_place.odb
}
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(FLOW_CHECK_SDC)]} {
    set sdc $::env(FLOW_CHECK_SDC)
}
set pending_file signoff/pending
if {[info exists ::env(FLOW_CHECK_PENDING)]} {
    set pending_file $::env(FLOW_CHECK_PENDING)
}
if {[info exists ::env(FLOW_CHECK_DRC)]} {
    set drc_report $::env(FLOW_CHECK_DRC)
} else {
    set drc_report $build_dir/reports/11_drt.drc.rpt
}

set failures 0
proc verdict {name passed detail} {
    puts [format "%-14s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} { incr ::failures }
}

# an item that cannot run fails, and FLOW_CHECK_ONLY may name the items to run
proc item {name body} {
    if {[info exists ::env(FLOW_CHECK_ONLY)] && $name ni $::env(FLOW_CHECK_ONLY)} {
        return
    }
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "did not run: [lindex [split $message \n] 0]"
    }
}

proc finish {} {
    puts "flow checks: [expr {$::failures ? "FAIL" : "pass"}]"
    exit [expr {$::failures ? 1 : 0}]
}

proc first_few {names {count 5} {separator ", "}} {
    set text [join [lrange $names 0 [expr {$count - 1}]] $separator]
    if {[llength $names] > $count} { append text " and [expr {[llength $names] - $count}] more" }
    return $text
}

# the text of each row of signoff/pending under a key
proc pending_rows {key} {
    set rows {}
    set handle [open $::pending_file]
    foreach row [split [read $handle] \n] {
        if {[regexp {^\s*(\S+)\s*(.*)$} $row -> name text] && $name eq $key} { lappend rows $text }
    }
    close $handle
    return $rows
}

# a slack miss passes only where signoff/pending has a row under its key
proc pending_verdict {name key passed detail} {
    set listed [llength [pending_rows $key]]
    if {$passed} {
        verdict $name 1 $detail
    } elseif {$listed} {
        verdict $name 1 "$detail, listed in [file tail $::pending_file] as $key"
    } else {
        verdict $name 0 "$detail, not listed in [file tail $::pending_file] as $key"
    }
}

# libraries and database, with setup at the slow corner and hold at the slow and fast ones
read_corner_libraries
read_db $database
set block [ord::get_db_block]
puts "flow checks of $level ($mode) on $database"

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set stage [expr {$routed ? "route" : "place"}]

# constraints
item sdc {
    set read_failed [catch {tee -variable sdc_messages -quiet "read_sdc $sdc"} message]
    set complaints {}
    foreach line [split $sdc_messages \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { lappend complaints [string trim $line] }
    }
    if {$read_failed} { lappend complaints $message }
    verdict sdc [expr {[llength $complaints] == 0}] \
        [expr {[llength $complaints] ? [first_few $complaints 3] : "$sdc reads without a warning"}]
}

item unconstrained {
    tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
    set count 0
    regexp {(\d+) unconstrained endpoints?} $setup_messages -> count
    set endpoints {}
    foreach line [split $setup_messages \n] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint]} { lappend endpoints $endpoint }
    }
    verdict unconstrained [expr {$count == 0}] \
        [expr {$count ? "$count endpoints, [first_few $endpoints]" : "every endpoint is constrained"}]
}

if {$mode ne "func"} {
    finish
}

# The stages read the SDC at every start and change the netlist under it, so their logs show constraints
# that stopped matching on the way. Every STA warning there that names an SDC command, a clock or an SDC
# file counts.
item sdc_logs {
    set complaints {}
    foreach log [lsort [glob -nocomplain $build_dir/logs/*.log]] {
        set handle [open $log]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\] (.*)$} $line -> kind text]
                && [regexp {^(set_|create_|group_path|clock )|\.sdc\M} $text]} {
                lappend complaints "[file tail $log]: [string range $text 0 120]"
            }
        }
        close $handle
    }
    verdict sdc_logs [expr {[llength $complaints] == 0}] \
        [expr {[llength $complaints] ? [first_few $complaints 3] : "no constraint warnings in the stage logs"}]
}

# macros: fixed, inside the core, apart, and with every signal pin on a routing track of its layer
item macros {
    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
                    set grid [$block findTrackGrid $layer]
                    set rect [$shape getBox]
                    [$inst getTransform] apply $rect
                    set tracks {}
                    if {[$layer getDirection] eq "VERTICAL"} {
                        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                        if {$grid ne "NULL"} { set tracks [$grid getGridX] }
                    } else {
                        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                        if {$grid ne "NULL"} { set tracks [$grid getGridY] }
                    }
                    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} { incr off_track }
                }
            }
        }
        if {$off_track} { lappend faults "$name has $off_track pin shapes off the tracks" }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    verdict macros [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first_few $faults 3] : "[llength $macros] macros fixed, apart and on the tracks"}]
}

item placement {
    set failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} message]
    verdict placement [expr {!$failed}] [expr {$failed ? $message : "every instance is legally placed"}]
}

# supplies: every supply pin of every instance on a supply net, and the shapes of each supply net joined
item supply {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set grids {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { continue }
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend open "[$net getName]: [lindex [split $message \n] 0]"
        } else {
            lappend grids [$net getName]
        }
    }
    verdict supply [expr {[llength $open] == 0 && [llength $grids] > 0}] \
        [expr {[llength $open] ? [first_few $open] : "every supply pin on [join $grids {, }], each grid joined"}]
}

# routing: every signal net with two or more connections has wires
item routing {
    set unrouted {}
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
        incr nets
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    verdict routing [expr {[llength $unrouted] == 0}] \
        [expr {[llength $unrouted] ? "[llength $unrouted] of $nets nets unrouted, [first_few $unrouted]" : "$nets nets routed"}]
}

# Router markers. A level without a row in signoff/pending must have none. With a row, the report must hold
# as many as the row's first word gives, exactly one short and one end-of-line fault between each
# measurement pin on the notch's inner edges and the notch, and no line outside a marker.
item drc {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set marker {violation type: ([^\n]+)\n[ \t]+srcs: ([^\n]*)\n[ \t]+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)(?:\n|$)}
    set markers [regexp -all -inline $marker $text]
    set count [expr {[llength $markers] / 8}]
    regsub -all $marker $text {} rest
    set faults {}
    foreach line [split $rest \n] {
        if {[string trim $line] ne ""} { lappend faults "unparsed line '[string trim $line]'" }
    }
    set key $level-route-drc
    set rows [pending_rows $key]
    set held ""

    if {[llength $rows] == 0} {
        if {$count} { set faults [linsert $faults 0 "not listed in $pending_file as $key"] }
    } else {
        if {![regexp {^(\d+) } [lindex $rows 0] -> listed]} {
            error "the row $key gives no marker count"
        }
        if {$count != $listed} { set faults [linsert $faults 0 "$listed listed as $key"] }

        # the notch is the outline's one inner corner
        set die [$block getDieArea]
        set notch {}
        foreach point [[$block getDieAreaPolygon] getPoints] {
            lassign $point x y
            if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
                set notch [list $x $y]
            }
        }
        if {$notch eq {}} {
            error "no notch in the die's outline"
        }
        lassign $notch notch_x notch_y

        # the edge of each measurement pin shape that stands on the notch
        set edges [dict create]
        foreach bterm [$block getBTerms] {
            if {![string match meas_* [$bterm getName]]} { continue }
            set net [[$bterm getNet] getName]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                        dict lappend edges $net [list $layer $notch_x [$box yMin] $notch_x [$box yMax]]
                    } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
                        dict lappend edges $net [list $layer [$box xMin] $notch_y [$box xMax] $notch_y]
                    }
                }
            }
        }

        # each marker at the notch edge of the pin that it names
        set types {Short Lef58SpacingEndOfLine}
        set dbu [$block getDbUnitsPerMicron]
        set seen [dict create]
        foreach {all type sources x1 y1 x2 y2 layer} $markers {
            set place "$type on $layer at ($x1, $y1) - ($x2, $y2)"
            if {$type ni $types} {
                lappend faults "$place is not a short or an end-of-line fault"
                continue
            }
            if {![regexp {^net:(\S+) obstruction:$} $sources -> net] || ![dict exists $edges $net]} {
                lappend faults "$place is not between a notch pin and the notch ($sources)"
                continue
            }
            lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] left bottom right top
            set on_edge 0
            foreach edge [dict get $edges $net] {
                lassign $edge edge_layer edge_left edge_bottom edge_right edge_top
                if {$layer eq $edge_layer && $left <= $edge_right && $right >= $edge_left
                    && $bottom <= $edge_top && $top >= $edge_bottom} {
                    set on_edge 1
                }
            }
            if {$on_edge} {
                dict incr seen "$net $type"
            } else {
                lappend faults "$place is off the notch edge of $net"
            }
        }
        foreach net [lsort -dictionary [dict keys $edges]] {
            foreach type $types {
                set number [expr {[dict exists $seen "$net $type"] ? [dict get $seen "$net $type"] : 0}]
                if {$number != 1} { lappend faults "$net has $number $type" }
            }
        }
        set held ", as $key lists: a short and an end-of-line fault at each of the [dict size $edges] measurement pins on the notch"
    }

    verdict drc [expr {[llength $faults] == 0}] \
        "$count markers in [file tail $drc_report][expr {[llength $faults] ? ", [first_few $faults 3 {; }]" : $held}]"
}

# timing as the flow's last stage sees it. After the tree the port budgets follow the mean clock arrival,
# so the SDC is read again on propagated clocks and extracted wires.
set timed 0
item parasitics {
    source $::env(SET_RC)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    run_hook load
    if {$routed} {
        set ::clock_tree_built 1
        read_constraints_again
        read_constraints_again extract
    } else {
        estimate_parasitics -placement
    }
    set timed 1
}

item setup {
    if {!$timed} { error "no parasitics" }
    set slack [worst_slack -corner ss -max]
    pending_verdict setup $level-$stage-wns [expr {$slack >= 0}] "worst slack [format %.1f $slack] ps at ss"
}

# before the tree the clocks are ideal and hold is not repaired yet
if {$routed} {
    item hold {
        if {!$timed} { error "no parasitics" }
        set slack [expr {min([worst_slack -corner ss -min], [worst_slack -corner ff -min])}]
        pending_verdict hold $level-$stage-hold [expr {$slack >= 0}] "worst slack [format %.1f $slack] ps at ss and ff"
    }
} else {
    puts [format "%-14s %-5s %s" hold skip "ideal clocks"]
}

finish
