read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's RC values, which are in the
# Liberty's units.
read_liberty [lindex $::env(LIBS_TT) 0]
set in [open $::env(SET_RC)]
foreach {line layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $in]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [sta::resistance_ui_sta $value]
}
close $in

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
