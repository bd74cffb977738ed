# Setup summary at SS and the failing endpoints grouped by the units their paths start and end in

proc unit_of {name} {
    set parts [split [regsub {\$.*$} $name {}] .]
    if {[llength $parts] < 2} {
        return top
    }
    return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc write_timing_report {file} {
    set out [open $file w]
    puts $out [format "WNS %.1f ps  TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set groups {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr depth
            }
        }
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
            set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
            dict set groups $key [list $count $slack $start $end $depth]
        }
        dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
    }
    puts $out "failing endpoints [llength $paths]"
    puts $out [format "%-48s %6s %9s %5s  %s" "start unit -> end unit" ends "worst ps" cells "worst path"]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
        lassign $value count slack start end depth
        puts $out [format "%-48s %6d %9.1f %5d  %s -> %s" $key $count $slack $depth $start $end]
    }
    close $out
}
