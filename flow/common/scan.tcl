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

# stitch by location and return the flops of each chain in order. The flops are cut into horizontal
# bands of equal count, band k from the south becomes chain k from scan_in[k] to scan_out[k], and each
# band runs west to east. Each chain ends in a lockup latch on the clock of its last flop, which holds
# the last bit for half a cycle at the next segment.
proc stitch_scan_chains {count scan_in scan_out latch} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lsort -integer -index 1 [lrange $flops $first $last]]

        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set names {}
        foreach entry $band {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
            lappend names [$inst getName]
        }

        # the RTL ties the scan outputs low until they are stitched
        set out_net [[$block findBTerm "$scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![string match TIE* [[$driver getMaster] getName]]} {
                    error "$scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
                }
                odb::dbInst_destroy $driver
            }
        }

        set last_flop [lindex $band end 0]
        set lockup [odb::dbInst_create $block [$db findMaster $latch] "scan_lockup_$chain"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$lockup findITerm Q] connect $out_net
        $lockup setLocation {*}[lrange [lindex $band end] 1 2]
        $lockup setPlacementStatus PLACED
        lappend chains $names
    }
    return $chains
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
