# Timing ECO on the routed database, from extracted wires

source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/corner_report.tcl
source [file dirname [info script]]/routing_layers.tcl

# Timing on extracted wires
# The constraints are read again once the parasitics are in, since the port budgets' reference register is
# chosen when they are read
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/route.spef
}
read_sdc $::env(FUNC_SDC)
free_scan_inputs
write_timing_report $stage_dir/eco_timing_before.rpt
write_corner_summary $stage_dir/eco_before.rpt eco-before

# Slack at each corner alone
# With both corners loaded, the port budgets' reference register is the one nearest the mean at both, and
# setup on the ports read up to 7 ps better at SS than with SS alone, as the sign-off times it. Whether to
# mend, and which hold buffers can go, is therefore read from the views that eco_view.tcl writes.
proc read_view {corner} {
    global stage_dir
    set channel [open $stage_dir/eco_view_$corner.rpt]
    set view {}
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            worst { dict set view worst [lrange $line 1 2] }
            buffer { dict set view buffers [lindex $line 1] [lrange $line 2 4] }
            "" {}
            default { error "unread line in eco_view_$corner.rpt: $line" }
        }
    }
    close $channel
    if {![dict exists $view worst]} {
        error "eco_view_$corner.rpt has no worst slack"
    }
    return $view
}
set view_ss [read_view ss]
set view_ff [read_view ff]

# Nothing to mend
# The routed database goes on as it is when setup and hold meet the repair's margins at both corners. The
# sign-off extraction can read a few picoseconds apart from this one, so setup is repaired to 10 ps, and
# hold to 6 ps, 1 ps over the sign-off goal. The script is run at the top level, not in a procedure, so it
# ends with exit rather than return.
set setup_margin 10
set hold_target 6.0
set worst_ss [dict get $view_ss worst]
set worst_ff [dict get $view_ff worst]
if {[lindex $worst_ss 0] >= $setup_margin && [lindex $worst_ff 0] >= $setup_margin
    && [lindex $worst_ss 1] >= $hold_target && [lindex $worst_ff 1] >= $hold_target} {
    set report [open $stage_dir/eco.rpt w]
    puts $report "no change: setup met with $setup_margin ps and hold with $hold_target ps at both corners"
    close $report
    write_db $::env(STAGE_OUT)
    exit
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold buffers on short setup paths
# Hold was repaired at the clock tree and global route stages on estimated wires. On extracted wires some
# inputs keep twice the hold they need behind two buffers (60 of the map inputs in the 1.5 GHz grade) while
# their setup is under the margin. A hold buffer on such a path goes when its output's hold slack at each
# corner exceeds its own early delay there by the hold margin. The hold repair below puts back what is short.
set hold_margin 5
global_route -start_incremental
set removed_hold_buffers 0
set merged_nets {}
set candidates {}
dict for {name slacks} [dict get $view_ss buffers] {
    if {[lindex $slacks 0] < $setup_margin && [dict exists $view_ff buffers $name]} {
        lappend candidates [list [lindex $slacks 0] $name]
    }
}
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    lassign [dict get $view_ss buffers $name] setup hold_ss delay_ss
    lassign [dict get $view_ff buffers $name] - hold_ff delay_ff
    if {$hold_ss - $delay_ss < $hold_margin || $hold_ff - $delay_ff < $hold_margin} {
        continue
    }
    # A buffer behind one already removed on the same path would count the same hold twice
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[get_property $output slack_min] - ([get_property $output arrival_min] - [get_property $input arrival_min]) \
        < $hold_margin} {
        continue
    }
    lappend merged_nets [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]
    remove_buffers $name
    incr removed_hold_buffers
}

# Later clocks for early input registers
# The input budgets count from the register nearest the mean clock arrival. On routed wires the 1.5 GHz
# grade's ungated map loader registers came about 30 ps ahead of the mean, which the estimates of the clock
# tree stage did not show, and map_tvalid to port_count read +3.4 ps. The LVT leaf buffer that clocks an
# input register under the setup margin goes to its RVT twin, which has the same footprint and pins, so no
# wire changes, and it stays only if the worst setup slack at SS improves.
set slowed_leaves 0
set input_ports [lsearch -all -inline -not -exact [lmap port [get_ports -quiet {pt_* map_* sum_*}] {
    expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
set leaves {}
foreach path [find_timing_paths -from $input_ports -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin + 10}]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF.*_ASAP7_75t_)L$} [[$driver getMaster] getName] -> stem]} {
            dict set leaves [$driver getName] $stem
        }
    }
}
dict for {name stem} $leaves {
    set before_swap [sta::worst_slack -max -corner ss]
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */${stem}R] 0]
    if {[sta::worst_slack -max -corner ss] > $before_swap} {
        incr slowed_leaves
    } else {
        replace_cell $cell [lindex [get_lib_cells */${stem}L] 0]
    }
}

# Repair
# Hold is repaired only where it falls under the target after setup repair: the hold repair pads every
# endpoint under its margin, which with a wider one took 356 buffers in the first ECO where no endpoint
# missed. The repair sees both corners, so its margins take in how much better each corner reads here than
# alone.
set corner_offset [expr {max(0.0, [sta::worst_slack -max -corner ss] - [lindex $worst_ss 0])}]
set hold_offset [expr {max(0.0, [sta::worst_slack -min -corner ff] - [lindex $worst_ff 1],
    [sta::worst_slack -min -corner ss] - [lindex $worst_ss 1])}]
repair_timing -setup -setup_margin [expr {$setup_margin + $corner_offset}]
foreach corner {ss ff} {
    if {[sta::worst_slack -min -corner $corner] < $hold_target + $hold_offset} {
        repair_timing -hold -hold_margin [expr {$hold_target + $hold_offset}] \
            -setup_margin [expr {$setup_margin + $corner_offset}]
        break
    }
}

# Legalization
# Cells that repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the touched nets
# A net whose cells are new, resized or moved loses its wires, so that the router draws it again.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The two nets of a removed buffer became one
foreach name $merged_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1

# The ASAP7 technology LEF gives no antenna rules, so the check must still find nothing
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules, see $stage_dir/antenna.rpt"
}

# The final stage times the result on extracted wires
set report [open $stage_dir/eco.rpt w]
puts $report [format "leaf buffers of early input registers slowed %d" $slowed_leaves]
puts $report [format "SS alone %.1f ps, both corners %.1f ps more, hold %.1f ps more; hold buffers removed %d, cells new, resized or moved %d, nets routed again %d" \
    [lindex $worst_ss 0] $corner_offset $hold_offset $removed_hold_buffers $changed_cells [dict size $touched]]
close $report

write_db $::env(STAGE_OUT)
