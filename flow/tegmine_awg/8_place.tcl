source flow/common/flow.tcl
source flow/tegmine_awg/settings.tcl
source flow/tegmine_awg/layout.tcl

load_top_stage 7_scan_stitch
set_dont_use $dont_use_cells

# port buffers, next to their pins
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each DAC buffer goes into the port band straight below its pin. The scan_out buffers stay by their pins
# at the east end of the spine band, where the legalizer finds rows.
set block [ord::get_db_block]
set band [$block findGroup port_band]
set band_y [[$block getDieArea] yMax]
foreach box [[$block findRegion port_band] getBoundaries] {
  set band_y [expr {min($band_y, [$box yMin])}]
}
foreach bterm [$block getBTerms] {
  if {![string match {dac_*} [$bterm getName]]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] isBlock]} {
    error "[$bterm getName] has no port buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}]
  $buffer setLocation $x $band_y
  $buffer setPlacementStatus PLACED
  $band addInst $buffer
}
keep_channel_outputs

# Repair leaves nets under case analysis alone, so scan_en is freed while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name input_scan_en -net_name scan_en_tree
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_place.electrical.txt
report_wns > $build_dir/reports/8_place.clocks.txt
foreach clock {core_clk cfg_clk cfg_clk_out load_clk} {
  report_checks -path_delay max -group_path_count 1 -to [get_clocks $clock] -format end >> $build_dir/reports/8_place.clocks.txt
}

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "cells: $total standard cells, [format %.1f [expr {100.0 * $slvt / $total}]]% SLVT"

write_def $build_dir/placed.def
save_stage 8_place
