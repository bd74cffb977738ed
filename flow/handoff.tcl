# Hand-off views of the final database: the LEF abstract once, and the Liberty timing view of one corner a
# session, since with several corners loaded the fast view takes the slow clock-to-output

set corner $::env(CORNER)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# The constraints without the ports' driving cells, which would count the driver into every arc. With the
# clocks propagated, every arc runs through the clock tree and the view carries the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# A load that the constraints set after the parasitics is timed wrongly until they are read again
read_spef $::env(FINAL_SPEF)

set out $::env(HANDOFF_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
