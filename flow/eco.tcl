# Timing ECO on the routed database, from extracted wires

source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/corner_report.tcl
source [file dirname [info script]]/routing_layers.tcl

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/route.spef
}
write_timing_report $stage_dir/eco_timing_before.rpt
write_corner_summary $stage_dir/eco_before.rpt eco-before

# Nothing to mend
# The routed database goes on as it is when hold is met at both corners and setup with the repair's margin.
# The sign-off extraction can read a few picoseconds apart from this one, so setup is repaired to 10 ps.
# The script is run at the top level, not in a procedure, so it ends with exit rather than return.
set setup_margin 10
set missed 0
foreach corner {ss ff} {
    if {[sta::worst_slack -max -corner $corner] < $setup_margin || [sta::worst_slack -min -corner $corner] < 0} {
        set missed 1
    }
}
if {!$missed} {
    set report [open $stage_dir/eco.rpt w]
    puts $report "no change: setup met with $setup_margin ps and hold met at both corners"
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
# their setup is under the margin. A hold buffer on such a path goes when its output's hold slack at both
# corners exceeds its own early delay by the hold margin. The hold repair below puts back what is short.
set hold_margin 5
global_route -start_incremental
set removed_hold_buffers 0
set merged_nets {}
set candidates {}
foreach inst [get_cells hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $output] == 1 && [llength $input] == 1 && [get_property $output slack_max] < $setup_margin} {
        lappend candidates [list [get_property $output slack_max] [get_full_name $inst]]
    }
}
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_max] < $setup_margin && [get_property $output slack_min] - $delay >= $hold_margin} {
        lappend merged_nets [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]
        remove_buffers $name
        incr removed_hold_buffers
    }
}

# Repair
# Hold is repaired only where setup repair broke it: the hold repair also pads every endpoint that meets
# hold narrowly, which in the first ECO took 356 buffers where no endpoint missed.
repair_timing -setup -setup_margin $setup_margin
foreach corner {ss ff} {
    if {[sta::worst_slack -min -corner $corner] < 0} {
        repair_timing -hold -hold_margin 0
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
puts $report "hold buffers removed $removed_hold_buffers, cells new, resized or moved $changed_cells, nets routed again [dict size $touched]"
close $report

write_db $::env(STAGE_OUT)
