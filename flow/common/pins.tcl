# place ports in the order given, evenly on the tracks of one layer along one edge, between two
# coordinates in microns
proc spread_pins {ports edge layer low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
        set all [$grid getGridX]
    } else {
        set all [$grid getGridY]
    }
    set tracks {}
    foreach track $all {
        if {$track >= $low * $dbu && $track <= $high * $dbu} {
            lappend tracks $track
        }
    }
    set count [llength $ports]
    set step [expr {[llength $tracks] / $count}]
    if {$step < 2} {
        error "spread_pins: $count ports need [expr {2 * $count}] $layer tracks on the $edge edge, there are [llength $tracks]"
    }
    set first [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
    set index 0
    foreach port $ports {
        set track [expr {double([lindex $tracks [expr {$first + $index * $step}]]) / $dbu}]
        switch $edge {
            north { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $track [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $track] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $track] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# port names of a bus, lowest bit first
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name] {
        lappend bits [get_full_name $port]
    }
    lsort -dictionary $bits
}
