# Global placement, scan stitching by location, repair and detailed placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl

# Global placement
# The first pass only tells the pins where their logic is, and the timing-driven pass then places everything.
# On one netlist, densities of 0.60, 0.65, 0.75 and 0.80 left -56 to -41 ps after repair, and 0.70 met timing.
set density 0.70
global_placement -skip_io -density $density
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -density $density

# Scan domains
# A flop belongs to the clock port that its CLK pin reaches back through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "[$inst getName] is clocked from '$source', which has no scan chains"
    }
    set box [$inst getBBox]
    dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop's output net, made where the flop drives nothing yet
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        odb::dbITerm_connect $iterm $net
    }
    return $net
}

# The RTL ties the scan outputs low through buffers, which go with their tie cell once nothing reads them
proc drop_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        drop_unread $input
    }
}

# Chains
# Each domain is cut into vertical strips of equal flop count, one chain each, numbered from the west.
# A chain runs north through the west half of its strip and back south through the east half, so that
# both ends lie near the scan pins on the south edge. No chain may end on a synchronizer's first stage,
# whose output must feed nothing but the second stage, so the last flop that is no first stage moves to the end.
set chain_counts {clk 14 ring_clk 2}
set first_port {clk 0 ring_clk 14}
set report [open $stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "last flop"]
foreach domain {clk ring_clk} {
    set flops [lsort -integer -index 1 [dict get $domains $domain]]
    set chains [dict get $chain_counts $domain]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
        set order [lmap entry $order {lindex $entry 0}]
        set tail [llength $order]
        while {[string match *.stage1\$* [[lindex $order [incr tail -1]] getName]]} {}
        set order [concat [lreplace $order $tail $tail] [lindex $order $tail]]

        set index [expr {[dict get $first_port $domain] + $chain}]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $previous
        }
        foreach flop $order {
            set scan_data [$flop findITerm SI]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            odb::dbITerm_connect $scan_data $previous
            set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
        }

        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            drop_unread $tied
        }

        # The scan output is gated by scan_en, so that it stays low in functional mode
        set last_flop [lindex $order end]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
        odb::dbITerm_connect [$gate findITerm A] $previous
        odb::dbITerm_connect [$gate findITerm B] [$block findNet scan_en]
        set gated [odb::dbNet_create $block "scan_out_$index"]
        odb::dbITerm_connect [$gate findITerm Y] $gated
        $scan_out connect $gated
        $gate setLocation {*}[$last_flop getLocation]
        $gate setPlacementStatus PLACED
        puts $report [format "%-6d %-9s %6d  %s" $index $domain [llength $order] [$last_flop getName]]
    }
}
close $report

# Pins again, now that the chains reach them
source [file dirname [info script]]/pins.tcl

# Repair and legalization
# scan_en is held by case analysis in both modes, and repair leaves a constant net alone. It is freed
# for the repair so that the enable of every scan flop gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The paths as the netlist has them, before repair sizes them up, show where the RTL is too deep
estimate_parasitics -placement
write_timing_report $stage_dir/place_timing_unrepaired.rpt
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
write_timing_report $stage_dir/place_timing.rpt
report_design_area
write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
