# Fill, the router's own check, the final database, DEF and netlist, then timing on extracted wires

source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/corner_report.tcl
source [file dirname [info script]]/routing_layers.tcl

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold flavour, which carries the wells, implants
# and rails across. The decap cells are left out because their M1 could come too close to wires that the
# router has already drawn.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement

# Supply pins
# Every cell made after the supply grid, the scan flops of the swap, the tree, repair and the fillers, has
# its supply pins joined here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The router's rules once more on the filled layout. The count goes into the stage report, and the
# sign-off check of the routing judges it.
drt::check_drc -output_file $stage_dir/final_drc.rpt
set drc_file [open $stage_dir/final_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

# Final views, written before extraction
write_db $::env(STAGE_OUT)
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $stage_dir/$::env(DESIGN_NAME).v

# Timing on extracted wires, the same at both corners since ASAP7 has one set of rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN_NAME).spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}
read_sdc $::env(FUNC_SDC)
free_scan_inputs
write_timing_report $stage_dir/final_timing.rpt
write_corner_summary $stage_dir/final.rpt final
# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set summary [open $stage_dir/final.rpt a]
puts $summary "router violations $router_violations"
puts $summary "unrouted nets $unrouted"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1
report_design_area
