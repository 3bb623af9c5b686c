set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last since the first file sets the units
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# design
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$blackboxes {*}$::env(SYNTH_RTL)

# registers pair by name with the RTL, constant and equal ones included, so that the sign-off RTL check
# and equivalence can follow them. This costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port
if {[info exists ::env(SYNTH_RESET)] && $::env(SYNTH_RESET) ne ""} {
    set_reset_inputs $::env(SYNTH_RESET)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort medium -stages $::env(SYNTH_STAGES)

write_netlist $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_checks.txt
report_wns > $reports/synth_wns.txt
report_tns >> $reports/synth_wns.txt
write_cell_counts -netlist $netlist -top $top -macro_lib [lindex $::env(MACRO_LIBS) 0] $reports/synth_counts.txt
