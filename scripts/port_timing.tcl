# Worst slack of the design and of each port group, in and out, under one constraint file at one corner

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
# A load that the constraints set after the parasitics is timed wrongly until they are read again
read_spef $::env(FINAL_SPEF)

set groups {
    points {pt_*}
    map {map_*}
    sums {sum_*}
    ring {ring_in* ring_shift ring_update ring_capture ring_out*}
    resets {rst_n ring_rst_n}
    scan {scan_en scan_in* scan_out*}
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Clock reconvergence pessimism removal on, as the sign-off times, and off. A number in place of a reference
# pin cannot take the credit for the clock path that an output's launching register shares with that pin,
# so only the figures without it must agree exactly.
set report [open $::env(REPORT) w]
foreach crpr {on off} {
    sta::set_crpr_enabled [expr {$crpr eq "on"}]
    foreach side {max min} check {setup hold} {
        puts $report "$crpr $check design [worst $side]"
        foreach {group patterns} $groups {
            set inputs [get_ports -quiet $patterns -filter "direction == input"]
            set outputs [get_ports -quiet $patterns -filter "direction == output"]
            puts $report "$crpr $check ${group}_in [expr {[llength $inputs] ? [worst $side -from $inputs] : "none"}]"
            puts $report "$crpr $check ${group}_out [expr {[llength $outputs] ? [worst $side -to $outputs] : "none"}]"
        }
    }
}
close $report
