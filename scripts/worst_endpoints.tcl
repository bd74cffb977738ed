# Ten worst endpoints of one check at one corner, on extracted wires, with one corner loaded as sign-off does

source [file join [file dirname [info script]] .. flow timing_report.tcl]

set corner $::env(CORNER)
set check $::env(CHECK)
foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DESIGN)
# The parasitics go in before the constraints, whose port budgets take the register nearest the mean clock
# arrival: chosen on wires without parasitics, it stood 7 ps earlier in the 1.5 GHz grade than the sign-off's
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set paths [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "no timed paths for $check at $corner"
}
# Worst ten over all path groups
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]

set out [open $::env(REPORT) w]
puts $out [format "%s at %s, func mode, wires from %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner $::env(SPEF)]
puts $out [format "%9s  %-22s %-22s  %s" "slack ps" "start unit" "end unit" "start -> end"]
foreach row $rows {
    lassign $row slack start end
    puts $out [format "%9.1f  %-22s %-22s  %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
}
close $out
