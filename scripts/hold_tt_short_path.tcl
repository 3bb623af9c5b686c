# A copy of the top's routed layout without the hold buffers that keep one functional path above 0 at TT,
# written as the netlist and SPEF that the flat timing reads.
source flow/common/flow.tcl
set out $::env(SHORT_PATH_DIR)
file mkdir $out

read_timing_libraries TT
read_liberty $::env(CHANNEL_LIB_TT)
read_db $::env(TOP_ODB)
source $::env(SET_RC)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The fewest hold buffers whose removal takes one path 10 ps below 0. A single buffer of the top delays less
# than the slack that any path keeps at TT, so the largest delays of one path are taken until its slack is gone.
set target -10.0
set chosen {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set delays {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_name [get_cells -of_objects $pin]]
    if {[string match hold* $cell] && [get_property $pin direction] eq "output" && $previous ne {}} {
      lappend delays [list $cell [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set buffers {}
  set margin $slack
  foreach entry [lsort -real -decreasing -index 1 $delays] {
    lappend buffers [lindex $entry 0]
    set margin [expr {$margin - [lindex $entry 1]}]
    if {$margin < $target} {
      break
    }
  }
  if {$margin >= $target} {
    continue
  }
  if {$chosen eq {} || [llength $buffers] < [llength [lindex $chosen 1]]
      || ([llength $buffers] == [llength [lindex $chosen 1]] && $margin < [lindex $chosen 0])} {
    set chosen [list $margin $buffers $slack [get_full_name [get_property $path endpoint]]]
  }
}
if {$chosen eq {}} {
  error "no path of the top loses its slack without its hold buffers"
}
lassign $chosen margin buffers slack endpoint
puts [format "removing %s: path slack %.1f ps at %s, %.1f ps without them" $buffers $slack $endpoint $margin]

# The netlist loses the buffers and each of their output nets becomes its input net. The SPEF stays the
# routed one, so the merged net keeps the parasitics of its first part and its loads see no wire.
set netlist $out/$::env(TOP_LEVEL).routed.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
set in [open $netlist]
set text [read $in]
close $in
set inputs [dict create]
foreach buffer $buffers {
  set pattern "\n\\s*\\S+\\s+$buffer\\s+\\(\\.A\\((\[^)\]*)\\),\\s*\\.Y\\((\[^)\]*)\\)\\);"
  if {![regexp $pattern $text statement input output]} {
    error "no statement for $buffer in $netlist"
  }
  set text [string map [list $statement ""] $text]
  dict set inputs $output $input
}
dict for {output input} $inputs {
  while {[dict exists $inputs $input]} {
    set input [dict get $inputs $input]
  }
  set text [string map [list "($output)" "($input)" "wire $output;" ""] $text]
}
set netlist_out [open $out/$::env(TOP_LEVEL).v w]
puts -nonewline $netlist_out $text
close $netlist_out
file copy -force $::env(TOP_SPEF) $out/$::env(TOP_LEVEL).spef

set summary [open $out/removed.txt w]
puts $summary [list removed $buffers $endpoint $slack $margin]
close $summary
