# tclsh cut_scan.tcl INPUT OUTPUT TOP ?-ports {PORT ..}? ?-pins MODULE {PIN ..}?
lassign $argv input output top
set ports {}
set box ""
set pins {}
set rest [lrange $argv 3 end]
while {[llength $rest] > 0} {
    set rest [lassign $rest option]
    switch -- $option {
        -ports { set rest [lassign $rest ports] }
        -pins { set rest [lassign $rest box pins] }
        default { error "unknown option $option" }
    }
}

# index just past the parenthesis that closes the one at open
proc close_paren {text open} {
    set depth 0
    set length [string length $text]
    for {set i $open} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\\" {
                regexp -indices -start $i {\s} $text space
                set i [lindex $space 0]
            }
            "(" { incr depth }
            ")" {
                incr depth -1
                if {$depth == 0} { return [expr {$i + 1}] }
            }
        }
    }
    error "no closing parenthesis after character $open"
}

# items of a port or pin list, split at the commas of the outer level
proc split_items {body} {
    set items {}
    set depth 0
    set item ""
    set length [string length $body]
    for {set i 0} {$i < $length} {incr i} {
        set c [string index $body $i]
        if {$c eq "\\"} {
            regexp -indices -start $i {\s} $body space
            append item [string range $body $i [lindex $space 0]]
            set i [lindex $space 0]
            continue
        }
        if {$c in {( \{}} { incr depth }
        if {$c in {) \}}} { incr depth -1 }
        if {$c eq "," && $depth == 0} {
            lappend items [string trim $item]
            set item ""
        } else {
            append item $c
        }
    }
    lappend items [string trim $item]
    return $items
}

set handle [open $input]
set text [read $handle]
close $handle

# top outputs turned into wires
if {![regexp -indices [format {(?:^|\n)module\s+%s\s*(\()} $top] $text -> open]} {
    error "$input has no module $top"
}
set open [lindex $open 0]
set close [close_paren $text $open]
set header [split_items [string range $text [expr {$open + 1}] [expr {$close - 2}]]]
foreach port $ports {
    set index [lsearch -exact $header $port]
    if {$index < 0} { error "$top has no port $port" }
    set header [lreplace $header $index $index]
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 2}] [join $header ",\n    "]]
foreach port $ports {
    set pattern [format {^(\s*)output(\s+(\[[0-9:]+\]\s*)?%s\s*;)} $port]
    if {![regsub -line $pattern $text {\1wire\2} text]} {
        error "$top declares no output $port"
    }
}

# pins of every instance of the module left open
set instances 0
if {$box ne ""} {
    set pattern [format {\n\s*%s\s+(\\\S+|\w+)\s*(\()} $box]
    set start 0
    while {[regexp -indices -start $start $pattern $text -> name open]} {
        set open [lindex $open 0]
        set close [close_paren $text $open]
        set items {}
        set found 0
        foreach item [split_items [string range $text [expr {$open + 1}] [expr {$close - 2}]]] {
            if {[regexp {^\.(\w+)\s*\(} $item -> pin] && $pin in $pins} {
                incr found
            } else {
                lappend items $item
            }
        }
        if {$found != [llength $pins]} {
            error "[string range $text {*}$name] has $found of the pins $pins"
        }
        set body [join $items ",\n    "]
        set text [string replace $text [expr {$open + 1}] [expr {$close - 2}] $body]
        set start [expr {$open + [string length $body] + 2}]
        incr instances
    }
    if {$instances == 0} { error "$input has no instance of $box" }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "$output: [llength $ports] ports made wires, pins cut on $instances instances"
