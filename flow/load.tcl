# Views and the previous checkpoint, read by every layout stage

foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN_NAME)
}

# The scan swap remakes every flop, which would drop the exceptions that name them
if {![info exists without_constraints]} {
    read_sdc $::env(FUNC_SDC)
}
set_dont_use $::env(DONT_USE_CELLS)
# Repair's OAI31xp67 left the router M2 end-of-line faults at its pins beside a scan flop in three of
# seven layouts, with no other cell involved, and synthesis never picks it
set_dont_use [get_lib_cells */OAI31xp67_*]

# Wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock figure is 51 ohm/um, but the tree is routed on M5 and above, so we take M5's 19 ohm/um
set_wire_rc -clock -layer M5

set stage_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
