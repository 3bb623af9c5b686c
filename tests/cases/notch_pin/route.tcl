set case $::env(CASE)
set out build/notch_pin
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog tests/cases/notch_pin/notch_pin.v
link_design notch_pin

# a die of 10.8 um, with its northeast quarter taken out for the L
if {$case eq "outer"} {
  set outline {0 0 10.8 0 10.8 10.8 0 10.8}
  set edge 10.8
} else {
  set outline {0 0 10.8 0 10.8 5.4 5.4 5.4 5.4 10.8 0 10.8}
  set edge 5.4
}
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(TRACKS)

set block [ord::get_db_block]
proc pin {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * [$block getDbUnitsPerMicron])} }]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

# Pin a stands on the notch's west edge, or on the east edge of the square die (outer), 120 nm wide so
# that it has no line end (wide), on M5 (vertical), or 1 nm short of the edge (inset). Pin b is on the
# die's west edge. All stand on tracks: M4 at 7.212 um, M5 at 2.172 and 3.036 um.
switch $case {
  notch - outer { pin a M4 [expr {$edge - 0.084}] 7.2 $edge 7.224 }
  wide { pin a M4 [expr {$edge - 0.084}] 7.152 $edge 7.272 }
  vertical { pin a M5 [expr {$edge - 0.024}] 7.2 $edge 7.284 }
  inset { pin a M4 [expr {$edge - 0.085}] 7.2 [expr {$edge - 0.001}] 7.224 }
  default { error "unknown case $case" }
}
pin b M4 0 7.2 0.084 7.224
pin y M5 2.16 0 2.184 0.084
pin z M5 3.024 0 3.048 0.084

[$block findInst u_notch] setLocation 2160 2160
[$block findInst u_west] setLocation 2160 3240
foreach inst [$block getInsts] {
  $inst setPlacementStatus PLACED
}
detailed_placement

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/$case.drc.rpt -droute_end_iter 20 -verbose 0

set report [open $out/$case.drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "notch_pin $case: $markers markers"
