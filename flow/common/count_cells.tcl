lassign $argv netlist
set macros {}
foreach lib [lrange $argv 1 end] {
    set file [open $lib]
    foreach {all name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $file]] {
        lappend macros $name
    }
    close $file
}

set file [open $netlist]
set text [read $file]
close $file

set total 0
set drivers 0
set registers 0
set slvt 0
set macro_count 0
foreach {all master} [regexp -all -line -inline {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
    if {$master in $macros} {
        incr macro_count
        continue
    }
    if {![string match *_ASAP7_75t_* $master]} {
        continue
    }
    incr total
    if {[regexp {^(BUF|HB|TIE)} $master]} {
        incr drivers
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr registers
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}

puts "cells $total"
puts "logic_cells [expr {$total - $drivers}]"
puts "buffers_and_ties $drivers"
puts "registers $registers"
puts [format "slvt_cells %d (%.1f%%)" $slvt [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts "macros $macro_count"
