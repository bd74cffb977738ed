# Global route, congestion and timing on the routed estimate

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/routing_layers.tcl

# Overflow is reported rather than fatal here, so that a congested first route still leaves its map
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
write_timing_report $stage_dir/groute_timing.rpt

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
write_def $stage_dir/fomalhaut_icp.def
