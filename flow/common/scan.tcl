# replace each flop by its scan twin under the same name and nets, with the scan enable on SE.
# The twins have only the QN output, so a chain inverts at every flop.
proc swap_scan_flops {twins enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $enable]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set twin ""
        foreach {flop scan} $twins {
            if {[string match "${flop}_*" $master]} {
                set twin [$db findMaster [string map [list $flop $scan] $master]]
            }
        }
        if {$twin eq ""} {
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops of the block, each as {inst x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    return $flops
}

# clock net at each flop's clock pin, by flop name
proc clock_nets {flops} {
    set nets [dict create]
    foreach entry $flops {
        set inst [lindex $entry 0]
        dict set nets [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
    return $nets
}

# every instance with its cell and place, every connection and every net type of the block, so that a trial
# clock tree can be taken out again. The tree builder also sizes the clock gates and muxes.
proc netlist_snapshot {} {
    set block [ord::get_db_block]
    set insts [dict create]
    set connections {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] \
            [list $inst [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            lappend connections $iterm [$iterm getNet]
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [$net getSigType]
    }
    list $insts $connections $nets
}

proc restore_netlist {snapshot} {
    lassign $snapshot insts connections nets
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![dict exists $insts [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set changed 0
    dict for {name place} $insts {
        lassign $place inst master x y orient status
        if {[$inst getMaster] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            if {[$inst getMaster] ne $master} {
                $inst swapMaster $master
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            incr changed
        }
        $inst setPlacementStatus $status
    }
    foreach {iterm net} $connections {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            if {$net ne "NULL"} {
                $iterm connect $net
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]]} {
            odb::dbNet_destroy $net
        } else {
            $net setSigType [dict get $nets [$net getName]]
        }
    }
    if {[llength [$block getInsts]] != [dict size $insts] || [llength [$block getNets]] != [dict size $nets]} {
        error "the block differs from its snapshot after the trial tree was taken out"
    }
    list $removed $changed
}

# clock arrival at each flop, by flop name, from the tree in hand at one corner: the rising arrival at its
# clock pin less the time of the clock edge that causes it, which for the cfg registers is the falling one
proc flop_arrivals {flops corner} {
    set arrival [dict create]
    foreach entry $flops {
        set name [[lindex $entry 0] getName]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins "$name/CLK"]]
        if {![regexp -line {^\((\S+) ([v^])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text - clock edge early late]} {
            error "no clock arrival at $name"
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        dict set arrival $name [expr {($early + $late) / 2 - $edge_time}]
    }
    return $arrival
}

# mean of the values in a dict of lists
proc mean_of {lists} {
    set means [dict create]
    dict for {key values} $lists {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return $means
}

# Order the flops for stitching: by leaf of the trial tree, the latest leaf first, then along a short path
# inside each leaf. The hops inside a leaf share the whole clock path, so no derate counts between their
# launch and capture, and a hop between two leaves runs from a later clock to an earlier one, which adds
# to its hold.
proc order_by_clock {flops leaves arrival} {
    set by_leaf [dict create]
    set leaf_arrivals [dict create]
    foreach entry $flops {
        set name [[lindex $entry 0] getName]
        if {![dict exists $arrival $name]} {
            error "no clock arrival at $name in the trial tree"
        }
        set leaf [dict get $leaves $name]
        dict lappend by_leaf $leaf $entry
        dict lappend leaf_arrivals $leaf [dict get $arrival $name]
    }
    set leaf_order {}
    dict for {leaf mean} [mean_of $leaf_arrivals] {
        lappend leaf_order [list $leaf $mean]
    }
    set leaf_order [lsort -real -decreasing -index 1 $leaf_order]

    set ordered {}
    set x 0
    set y 0
    foreach item $leaf_order {
        set pending [dict get $by_leaf [lindex $item 0]]
        while {[llength $pending]} {
            set best 0
            set best_distance 1e18
            set index 0
            foreach entry $pending {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set entry [lindex $pending $best]
            set pending [lreplace $pending $best $best]
            lassign $entry - x y
            lappend ordered $entry
        }
    }
    return $ordered
}

# Cut an ordered list into count parts of equal length. A synchronizer's first stage never ends a part,
# since the crossing check then takes the chain for a second path into it, so the last other flop of the
# part takes its place.
proc cut_segments {ordered count} {
    set total [llength $ordered]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set segment [lrange $ordered $first $last]
        set end [expr {[llength $segment] - 1}]
        set index $end
        while {$index >= 0 && [string match {*metastable*} [[lindex $segment $index 0] getName]]} {
            incr index -1
        }
        if {$index < 0 && [llength $segment] > 0} {
            error "part $part of the chains holds only synchronizer first stages"
        }
        if {$index >= 0 && $index < $end} {
            set entry [lindex $segment $index]
            set segment [linsert [lreplace $segment $index $index] end $entry]
        }
        lappend parts [lmap entry $segment { lindex $entry 0 }]
    }
    return $parts
}

# join the flops from a net, each QN to the next SI, and return the last QN net
proc stitch_segment {previous flops} {
    set block [ord::get_db_block]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# hops of the stitched order by kind, against the trial tree: inside a leaf, between leaves of one branch,
# and between branches from a later clock or an earlier one, with the worst clock lead of a capture
proc hop_census {parts branches leaves arrival} {
    set census [dict create leaf 0 branch 0 later 0 earlier 0 worst_lead 0.0]
    foreach part $parts {
        set previous ""
        foreach inst $part {
            set name [$inst getName]
            if {$previous ne ""} {
                set lead [expr {[dict get $arrival $name] - [dict get $arrival $previous]}]
                if {[dict get $leaves $previous] eq [dict get $leaves $name]} {
                    dict incr census leaf
                } elseif {[dict get $branches $previous] eq [dict get $branches $name]} {
                    dict incr census branch
                } elseif {$lead <= 0} {
                    dict incr census later
                } else {
                    dict incr census earlier
                }
                if {$lead > [dict get $census worst_lead]} {
                    dict set census worst_lead [format %.1f $lead]
                }
            }
            set previous $name
        }
    }
    return $census
}

# The RTL ties each scan output low until it is stitched: remove the tie cell and return the port's net.
proc free_scan_output {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "$port is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    return $net
}

proc write_scan_chains {file chains scan_in scan_out} {
    set out [open $file w]
    set chain 0
    foreach names $chains {
        puts $out "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] flops [llength $names]"
        foreach name $names {
            puts $out "  $name"
        }
        incr chain
    }
    close $out
}
