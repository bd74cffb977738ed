# A choice of clock-cell flavours timed on a routed layout before any layout is made with it
# The cells of a swap list (instance and new master a line, from scripts/clock_vt_plan.py) take their new
# flavour in place, with the extracted wires unchanged, and one corner is timed in the session: at SS the
# latest and earliest clock arrival at the register and SRAM clock pins, the worst setup slack and the worst
# setup slack at the clock gates' enables; at FF the same arrivals and the worst hold slack. The builder would
# size a tree of the new flavour again, so the figures are an estimate of the swap alone.

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set swapped 0
if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
    set handle [open $::env(SWAPS)]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [llength $line] != 2} {
            continue
        }
        lassign $line name master
        set cell [get_cells -quiet [string map {\[ \\\[ \] \\\]} $name]]
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq "" || $lib_cell eq ""} {
            error "swap list names $name or $master, which the design or the views lack"
        }
        replace_cell $cell $lib_cell
        incr swapped
    }
    close $handle
}
read_spef $::env(SPEF)

# Late arrivals of the rising edge, derates included, by clock
set block [ord::get_db_block]
set arrivals {}
foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late]} {
            dict lappend arrivals $clock $late
        }
    }
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), swap list [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : {none}}], cells swapped $swapped"
dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    puts $out [format "%-9s pins %6d latest %7.1f ps earliest %7.1f ps spread %6.1f ps" $clock [llength $sorted] \
        [lindex $sorted end] [lindex $sorted 0] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
if {$::env(CORNER) eq "ss"} {
    set worst_gate 1e9
    foreach pin [get_pins -quiet -hierarchical */ENA] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst_gate} {
            set worst_gate $slack
        }
    }
    puts $out [format "worst setup slack %.1f ps, at a clock gate's enable %.1f ps" [sta::worst_slack -max] $worst_gate]
} else {
    puts $out [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
}
close $out
