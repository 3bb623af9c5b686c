read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(RELEASE_LEFS)] {
    read_lef $lef
}
read_def $::env(RELEASE_DEF)
write_db $::env(RELEASE_DB)
