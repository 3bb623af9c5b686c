# the flat session of scripts/flat_timing.tcl on the views' constraints, then each port timed as the
# views' Liberty arcs count
source scripts/flat_timing.tcl
source scripts/port_figures.tcl
puts $out complete
close $out
