# A DEF back into a database, for the stages that follow the patch's routing

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF_IN)
write_db $::env(STAGE_OUT)
