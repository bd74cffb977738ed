# Global route, repair on the routed estimate, congestion and timing

source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/corner_report.tcl
source [file dirname [info script]]/routing_layers.tcl

# Overflow is reported rather than fatal here, so that a congested route still leaves its map
global_route -congestion_iterations 50 -allow_congestion -verbose

estimate_parasitics -global_routing
write_timing_report $stage_dir/groute_timing_unrepaired.rpt
write_corner_summary $stage_dir/groute_unrepaired.rpt groute-unrepaired

# Repair on the routed estimate, with the routes of the nets that it touches made again
# Hold gets a margin of 5 ps at both corners, since extracted wires and the router's detours move it by a
# few picoseconds. The SRAMs ask 50 ps of hold at every corner on each input.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5

# Hold buffers land where there is room, sometimes far from their loads, and one of them drove a slew over
# the Liberty limit once extracted. Slew and load are repaired after them, with a tenth in hand, and setup
# once more for what that cost. scan_en is freed from its case analysis for this, as in placement, since
# sign-off found 15 pins of its tree over the slew limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement

# The router writes its congestion report only when something overflows, so an empty one stands for a clean
# route. A route made again from scratch here, rather than around the first one, left more overflow.
# The first route's markers stay in the database and went into this report although the final route had
# none, so they are removed first.
file delete -force $stage_dir/congestion.rpt
set first_markers [$block findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Double spacing off the clock nets of an edge that still overflows
# The tree builder gives its leaf nets twice the spacing. In one route a leaf buffer with 19 clock gates
# around it stood under a VDD strap, whose rail stacks leave four M3 tracks to a routing cell there, and its
# net needed five. The nets named in what is left over route again at the normal spacing, and the whole
# route is made again, since only that frees their tracks.
set relieved {}
if {[file exists $stage_dir/congestion.rpt]} {
    set channel [open $stage_dir/congestion.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            lappend relieved $name
        }
    }
    close $channel
}
if {[llength $relieved] > 0} {
    puts "double spacing taken off [llength $relieved] clock nets: $relieved"
    file delete -force $stage_dir/congestion.rpt
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
}
if {![file exists $stage_dir/congestion.rpt]} {
    close [open $stage_dir/congestion.rpt w]
}
check_placement

# Reports
estimate_parasitics -global_routing
write_timing_report $stage_dir/groute_timing.rpt
write_corner_summary $stage_dir/groute.rpt groute

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
write_def $stage_dir/$::env(DESIGN_NAME).def
