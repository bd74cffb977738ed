# Leakage recovery on the routed database
# Data-path cells move to a higher threshold voltage where the setup slack through them stays above the
# margin at SS. The flavours share footprint and pins, so no cell moves and no wire changes.

# Setup is judged at SS and hold at FF. The design has no generated clock, whose latency would mix the corners.
define_corners ss ff
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIB_FILES_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)
# The parasitics go in before the constraints, whose port budgets take the register nearest the mean clock
# arrival: chosen on wires without parasitics, it stood 7 ps earlier in the 1.5 GHz grade than the sign-off's
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set stage_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]

# Margins
# The sign-off extraction reads more delay than this one on long data paths: with a 12 ps margin, a path from a
# surfel macro's read data into the crossbar read +14.5 ps here and +0.7 ps at sign-off, against the +5 ps
# that release 1.4 keeps. Every path through a swapped cell therefore keeps 25 ps at SS, and its output slew
# keeps 40 ps under the 320 ps limit.
set setup_margin 25.0
set slew_limit 280.0

# Clock network
# Buffers, inverters and gates reached from the clock ports keep the flavours that the clock tree stage gave
# them, with which the tree was balanced.
set clock_cells {}
set visited {}
set queue {}
foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Worst setup slack and output slew of a cell, in ps
proc output_pins {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc cell_slack {cell} {
    set worst 1e9
    foreach pin [output_pins $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc load_cells {cell} {
    set loads {}
    foreach pin [output_pins $cell] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            lappend loads [get_cells -of_objects $load]
        }
    }
    return [lsort -unique $loads]
}

proc cell_slew {cell} {
    set worst 0.0
    foreach pin [output_pins $cell] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Candidates
# SLVT and LVT cells off the clock network, spares and other dont_touch cells aside, from the most slack down
set wns_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set candidates {}
set skipped_clock 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        continue
    }
    set inst [$block findInst $name]
    if {[dict exists $clock_cells [$inst getName]]} {
        incr skipped_clock
        continue
    }
    if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} {
        continue
    }
    lappend candidates [list [cell_slack $cell] $cell $stem $flavour]
}

# Swaps
# RVT is tried first, then LVT for an SLVT cell. A swap stands only if the cell's own paths keep the margin,
# its output slew stays under the limit and no cell that it drives loses slack under the margin; else the
# cell goes back. A load's output slew is the worst over all its input arcs, so a slower cell on one input
# slows every path through the load's other inputs too, which the cell's own slack never sees.
set swaps [dict create SL-R 0 SL-L 0 L-R 0]
set swapped {}
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell stem flavour
    if {$slack < $setup_margin} {
        incr kept
        continue
    }
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    set guards {}
    foreach load [load_cells $cell] {
        lappend guards $load [expr {min($setup_margin, [cell_slack $load])}]
    }
    set done 0
    foreach target $targets {
        replace_cell $cell [lindex [get_lib_cells */${stem}$target] 0]
        set loads_kept 1
        foreach {load guard} $guards {
            if {[cell_slack $load] < $guard} {
                set loads_kept 0
                break
            }
        }
        if {$loads_kept && [cell_slack $cell] >= $setup_margin && [cell_slew $cell] <= $slew_limit} {
            dict incr swaps $flavour-$target
            dict set swapped [get_full_name $cell] $flavour
            set done 1
            break
        }
    }
    if {!$done} {
        replace_cell $cell [lindex [get_lib_cells */${stem}$flavour] 0]
        incr kept
    }
}

# Side paths
# A swap changes its input pins' capacitance, and so the delay of every path through its drivers, and its
# output slew, and so the slew of every path through its loads. Where the worst slack fell under the margin
# and under its value before, the swapped cells on the failing paths, the swapped loads of those paths' nets
# and the swapped drivers of the path cells' other inputs go back, worst first.
proc restore_swap {cell} {
    global swapped restored
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]
        && [regexp {^(.+_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> stem flavour]
        && $flavour ne [dict get $swapped $name]} {
        replace_cell $cell [lindex [get_lib_cells */${stem}[dict get $swapped $name]] 0]
        dict unset swapped $name
        incr restored
    }
}

# A slew that passes two cells on before it reaches a path is not traced, so 0.2 ps is allowed for it.
set floor [expr {min($setup_margin, $wns_before - 0.2)}]
set restored 0
for {set round 0} {$round < 20 && [sta::worst_slack -max] < $floor} {incr round} {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            restore_swap $cell
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                restore_swap [get_cells -of_objects $load]
            }
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
                    -filter "direction == output"] {
                    restore_swap [get_cells -of_objects $driver]
                }
            }
        }
    }
}

# Hold at FF
# A higher-Vt load has a smaller input capacitance, so its driver speeds up, and with it every path through
# that driver. Hold may fall to 6 ps, or by 0.2 ps where it was under 6 ps before. Under that, the swapped
# loads beside the failing paths go back. The swapped cells on a path stay, since they only slow it.
set hold_floor [expr {min(6.0, $hold_before - 0.2)}]
set hold_restored 0
for {set round 0} {$round < 20 && [sta::worst_slack -min] < $hold_floor} {incr round} {
    set before $restored
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_floor] {
        set on_path {}
        set drivers {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            dict set on_path [get_full_name $cell] 1
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            }
        }
        foreach pin $drivers {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {![dict exists $on_path [get_full_name $cell]]} {
                    restore_swap $cell
                }
            }
        }
    }
    incr hold_restored [expr {$restored - $before}]
}
set hold_after [sta::worst_slack -min]
if {$hold_after < $hold_floor} {
    error [format "worst hold slack %.1f ps after recovery, under %.1f ps" $hold_after $hold_floor]
}
set wns_after [sta::worst_slack -max]
if {$wns_after < $floor} {
    error [format "worst setup slack %.1f ps after recovery, under %.1f ps" $wns_after $floor]
}

set report [open $stage_dir/recover.rpt w]
puts $report [format "worst setup slack at SS %.1f ps before, %.1f ps after, margin %.1f ps" $wns_before $wns_after $setup_margin]
puts $report [format "worst hold slack at SS and FF %.1f ps before, %.1f ps after, floor %.1f ps, restored for hold %d" \
    $hold_before $hold_after $hold_floor $hold_restored]
puts $report [format "candidates %d, SLVT to RVT %d, SLVT to LVT %d, LVT to RVT %d, kept %d, restored %d, clock network cells left alone %d" \
    [llength $candidates] [dict get $swaps SL-R] [dict get $swaps SL-L] [dict get $swaps L-R] $kept $restored $skipped_clock]
close $report

write_db $::env(STAGE_OUT)
