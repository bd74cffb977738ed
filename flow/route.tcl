# Detailed route and antennas

source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# The ASAP7 technology LEF gives no antenna rules and the kit has no diode cell, so the check must find
# nothing, and a net that it names stops the flow
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules, see $stage_dir/antenna.rpt"
}

write_db $::env(STAGE_OUT)
