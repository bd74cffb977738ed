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

# Reset arcs
# A setup arc counts from the clock pin, so the view would hold the synchronizer's clock latency in the arcs
# of rst_n and ring_rst_n, and a top that keeps their bound, which ignores clock latency, would read that
# latency as slack. Their setup tables are moved by the early latency of the flop that each reset reaches.
set reset_shifts {}
foreach port {rst_n ring_rst_n} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set clock_pin [get_property $path endpoint_clock_pin]
    with_output_to_variable text {report_arrival -digits 3 $clock_pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):} $text -> early]} {
        error "no clock arrival at [get_full_name $clock_pin]"
    }
    dict set reset_shifts $port $early
}

set out $::env(HANDOFF_DIR)
set view $out/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

set file [open $view]
set lines [split [read $file] \n]
close $file
set port ""
set setup 0
set edited {}
foreach line $lines {
    if {[regexp {^    \w+\("?([^")]*)"?\)} $line -> name]} {
        set port [expr {[dict exists $reset_shifts $name] ? $name : ""}]
    }
    if {$port ne "" && [regexp {timing_type : (\w+);} $line -> type]} {
        set setup [expr {$type eq "setup_rising"}]
    }
    if {$port ne "" && $setup && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set shift [dict get $reset_shifts $port]
        set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $shift}]}] ,]
        set line $head$numbers$tail
    }
    lappend edited $line
}
set file [open $view w]
puts -nonewline $file [join $edited \n]
close $file

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
