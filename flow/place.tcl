# Global placement, scan stitching by location, repair and detailed placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_report.tcl

# Room around the split macros
# The split macros stand in the crossbar, where only M6 crosses them. The first global routes after the
# clock tree overflowed at their ends and pin edges, where nets between the logic on either side squeeze
# round them, so global placement holds cells to 30 % in a 10 um ring round each of them. Even so about
# 860 nets crossed the east one, more than its M6 tracks, mostly from logic placed beside its outer side.
# That side, out to the spine's edge, is held to 20 %, so that such logic goes north or south of the macro.
set ring 10.0
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set spine_left 0.0
set spine_right 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        if {[$box xMax] / double($dbu) < $core_middle} {
            set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
        }
    }
}
set density_caps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    foreach region [list \
        [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] [expr {$x2 + $ring}] $y1] \
        [list [expr {$x1 - $ring}] $y2 [expr {$x2 + $ring}] [expr {$y2 + $ring}]]] {
        lappend density_caps [create_blockage -region $region -max_density 30]
    }
    if {$x2 < $core_middle} {
        lappend density_caps [create_blockage -region [list $spine_left $y1 $x1 $y2] -max_density 20]
        lappend density_caps [create_blockage -region [list $x2 $y1 [expr {$x2 + $ring}] $y2] -max_density 30]
    } else {
        lappend density_caps [create_blockage -region [list [expr {$x1 - $ring}] $y1 $x1 $y2] -max_density 30]
        lappend density_caps [create_blockage -region [list $x2 $y1 $spine_right $y2] -max_density 20]
    }
}

# Room in the east band
# The east band holds no ports, only logic that spills out of the spine, while the east banks' data
# crosses it to reach the spine. Its mouth at the spine's edge was the worst spot of the first global route
# and came back whenever the split macros were eased, so cells are held to 40 % in the band.
set band_bottom [[$block getCoreArea] yMin]
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] xMin] / double($dbu) >= $spine_right} {
        set box [$inst getBBox]
        if {[$box yMin] == [[$block getCoreArea] yMin]} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }
}
lappend density_caps [create_blockage -max_density 40 -region [list $spine_right [expr {$band_bottom / double($dbu)}] \
    [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {$band_top / double($dbu)}]]]

# Room under the M9 straps
# Each strap stands on a stack from the M2 rail to M9 at every other row, which takes about a third of the
# horizontal tracks in the strap's width and the vertical ones within the stack. With the split macros'
# rings in place, the last global-route overflows lay under the straps, so cells are held to 50 % there.
# With a second pair between each two over the spine, one M3 edge under a strap still stayed a track over
# through every congestion pass, among the select nets of a multiplexer array placed across the strap, so the
# hold is 40 %.
set columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set core [$block getCoreArea]
foreach column [lsort -unique $columns] {
    lassign $column x1 x2
    lappend density_caps [create_blockage -max_density 40 -region [list [expr {$x1 / double($dbu)}] \
        [expr {[$core yMin] / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
}

# Global placement
# The first pass only tells the pins where their logic is, and the timing-driven pass then places everything.
# On one netlist, densities of 0.60, 0.65, 0.75 and 0.80 left -56 to -41 ps after repair, and 0.70 met timing.
set density 0.70
global_placement -skip_io -density $density
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -density $density

# The density caps serve global placement alone, since the checks of legal placement count the taps under them
foreach blockage $density_caps {
    odb::dbBlockage_destroy $blockage
}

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

# Port buffers
# Every port but the two clocks meets its logic through a buffer of its own at the pin, so that the load
# and drive that the port budgets assume stay as they are whatever repair does inside. The buffers are
# kept from repair, which otherwise folded 11 of them into the map loader's first gates, and since repair
# cannot size them either they are x4 from the start: an x2 took 41 ps at SS to reach its logic. They are
# SLVT, which gives back about 8 ps of each port budget: at 666 ps the RVT buffer took 33 ps of the 120 ps
# that sum_tready has to a clock gate's enable. That is 0.2 % of the cells.
set index 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in {clk ring_clk} || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    # A buffer already at the port, from synthesis or an earlier repair, is kept and made like ours.
    # Left free, a later repair once removed the one on sum_tready and hung a gate straight on the port.
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        $buffer swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_nets [$net getName]]
        continue
    }
    set box [$port getBBox]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name port_buffer_$index -net_name port_net_$index]
    set_dont_touch [get_cells $buffer]
    set_dont_touch [get_nets [[$port getNet] getName]]
    incr index
}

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
