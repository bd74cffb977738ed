# Clock trees, the SRAMs' clock taps, and setup and hold repair at SS and FF behind them

set ::clock_tree_built 0
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/corner_report.tcl

# SRAM clock pins off the clock
# The builder would give the 18 macros a tree of their own, balanced apart from the registers. They are
# taken off here and hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "[$inst getName] is not clocked by clk"
    }
    lappend macro_clock_pins $pin
    $pin disconnect
}

# Clock gates in SLVT
# A gate sits up to four tree levels above its registers, so its enable must arrive that much earlier,
# and the worst path after the tree ran from sum_tready into a gate's enable. The RTL instantiates the RVT
# gate, whose enable setup at SS is 57 ps against 34 ps for its SLVT twin of the same footprint, so all of
# them are swapped before the tree is built around them.
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $fast_gate
    }
}

# Clock gates at their registers
# Left to itself, the tree builder moves a gate toward its registers, in the derivative up to 86 um from
# the placer's spot beside its enable logic. The enable's driver, sized for a short wire, then drove 8.3 fF
# at 371 ps of slew, and the gated branch under the moved gate launched 55 ps after its capture. Here every
# gate whose enable has CLOCK_GATE_MOVE_SLACK ps or more at ideal clocks goes to its registers' centre before
# the tree is built, and repair_design sizes the enable drivers for the new wires. A gate with less keeps its
# spot. Holding the gates where the placer left them made the whole tree 20 to 35 ps later, because the
# builder balances every branch to the latest gated one. An empty setting leaves the builder alone.
if {[info exists ::env(CLOCK_GATE_MOVE_SLACK)] && $::env(CLOCK_GATE_MOVE_SLACK) ne ""} {
    set gate_move_slack $::env(CLOCK_GATE_MOVE_SLACK)
    estimate_parasitics -placement

    proc gate_registers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[gate_registers [$output getNet]]
                    }
                }
            }
        }
        return $found
    }

    set moved 0
    set kept 0
    set report [open $stage_dir/clock_gates.rpt w]
    puts $report [format "%-72s %9s %5s %9s %s" gate "enable ps" regs "moved um" action]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set paths [find_timing_paths -path_delay max -to [get_pins [$inst getName]/ENA]]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
        set registers [gate_registers [[$inst findITerm GCLK] getNet]]
        set count [llength $registers]
        set distance 0.0
        set action kept
        if {$count > 0 && $slack >= $gate_move_slack} {
            set sum_x 0
            set sum_y 0
            foreach register $registers {
                set box [$register getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set box [$inst getBBox]
            set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
            set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
            set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
            $inst setLocation $x $y
            set action moved
            incr moved
        } else {
            incr kept
        }
        puts $report [format "%-72s %9.1f %5d %9.1f %s" [$inst getName] $slack $count $distance $action]
    }
    close $report
    puts "clock gates moved to their registers: $moved, kept at the placer's spot: $kept"
    detailed_placement
    estimate_parasitics -placement
    repair_design
    detailed_placement
}

# Trees
# clk and ring_clk enter at the south edge under the spine. The builder runs the root of clk up the spine's
# centre line to the middle band and branches there toward the lanes, the bands and the macro groups. With
# the RVT buffers that it picks by itself the latest register was 420 ps behind the pin at SS, and with SLVT
# buffers 300 ps, but in SLVT the tree's 2,700 buffers leaked 110 uW at TT, two thirds of the standard
# cells' leakage. An LVT buffer leaks a tenth of its SLVT twin. The tree is therefore built from
# CLOCK_TREE_FLAVOUR's buffers, and the buffers of the first CLOCK_TRUNK_LEVELS levels below each clock port,
# which every branch shares, then take CLOCK_TRUNK_FLAVOUR's. The clock gates stay SLVT (above), and so do
# the SRAM clock taps below.
set tree_flavour [expr {[info exists ::env(CLOCK_TREE_FLAVOUR)] ? $::env(CLOCK_TREE_FLAVOUR) : "SL"}]
set trunk_flavour [expr {[info exists ::env(CLOCK_TRUNK_FLAVOUR)] ? $::env(CLOCK_TRUNK_FLAVOUR) : $tree_flavour}]
set trunk_levels [expr {[info exists ::env(CLOCK_TRUNK_LEVELS)] ? $::env(CLOCK_TRUNK_LEVELS) : 0}]
set tree_buffers {}
foreach size {4f 6f 8 12f 16f 24} {
    lappend tree_buffers BUFx${size}_ASAP7_75t_${tree_flavour}
}
# CTS_ARGS adds the options of the router's own tree builder
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_${tree_flavour} {*}$tree_args
set_propagated_clock [all_clocks]

# Levels of the clock network: each buffer, inverter and clock gate counts one level below the cell or port
# that drives its clock input. Registers and macros end a branch.
proc clock_levels {} {
    global block
    set levels {}
    set pending {}
    foreach port {clk ring_clk} {
        lappend pending [list [[$block findBTerm $port] getNet] 0]
    }
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $levels [$inst getName]]} {
                continue
            }
            set name [$master getName]
            if {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {![regexp {^(BUF|INV|HB)} $name]} {
                continue
            }
            dict set levels [$inst getName] [expr {$level + 1}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return $levels
}

set clock_levels [clock_levels]
set trunk_swaps 0
set flavour_count [dict create]
dict for {name level} $clock_levels {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$level <= $trunk_levels && [regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]
        && $flavour ne $trunk_flavour} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}${trunk_flavour}]
        incr trunk_swaps
    }
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    dict incr flavour_count "level [format %2d $level] [regsub {x.*} [[$inst getMaster] getName] {}] $flavour"
}
set report [open $stage_dir/clock_flavours.rpt w]
puts $report "tree buffers $tree_flavour, levels 1 to $trunk_levels in $trunk_flavour ($trunk_swaps swapped)"
foreach key [lsort [dict keys $flavour_count]] {
    puts $report [format "%-24s %6d" $key [dict get $flavour_count $key]]
}
close $report

# Clock cells off the rail ends
# The rows at the core's west and east edges are fed from one side only, over the 7 to 9 um between the edge
# and the nearest full-height VDD stack. In release 1.2 the tree put two buffers on one such rail at the west
# edge, which read 12.1 mV there. Every tree buffer and clock gate in that reach moves past the stack. The
# legalizer once pushed a moved BUFx24 back over the stack, so the move is repeated after the last
# legalization with more clearance, and the stage stops if a clock cell is still in the reach.
set core [$block getCoreArea]
set full_height [expr {([$core yMax] - [$core yMin]) / 2}]
set stacks {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        if {[[$box getTechLayer] getName] eq "M9" && [$box yMax] - [$box yMin] > $full_height} {
            lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set west_stack [tcl::mathfunc::min {*}$stacks]
set east_stack [tcl::mathfunc::max {*}$stacks]

proc move_clock_cells {clearance_um} {
    global block dbu west_stack east_stack
    set clearance [expr {round($clearance_um * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        if {[$box xMin] < $west_stack} {
            $inst setLocation [expr {$west_stack + $clearance}] [$box yMin]
            incr moved
        } elseif {[$box xMax] > $east_stack} {
            $inst setLocation [expr {$east_stack - $clearance - $width}] [$box yMin]
            incr moved
        }
    }
    return $moved
}

puts "clock cells moved off the rail ends: [move_clock_cells 1]"
estimate_parasitics -placement

# Middle of the early and late arrival of the rising clock edge at a pin at SS, which is the arrival
# without derates
proc rise_arrival {pin} {
    if {[catch {with_output_to_variable text {report_arrival -scene ss -digits 2 $pin}}]} {
        with_output_to_variable text {report_arrival -corner ss -digits 2 $pin}
    }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register tree of clk
# Buffers and inverters are followed from the port down. Clock gates are not followed, so that no SRAM
# clock waits for a gate's enable.
proc tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$term getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![tree_cell $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set box [$inst getBBox]
                set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                lappend tree_nets [list [$output getNet] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [rise_arrival $pin]]
                lappend pending [$output getNet]
            }
        }
    }
}

# Registers' mean clock arrival
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
}
set register_mean [expr {$total / $count}]

# SRAM clock taps
# Each macro gets a buffer at its clock pin, fed from the tree net within 100 um whose arrival plus the
# tap's own delay (about 35 ps at SS) comes nearest the registers' mean, and the tap's delay is measured
# again for a second choice. The clock pins face the middle band, where the band's and the spine's register
# tree is at hand. With a reach of 60 um the outer east macro found only a leaf net and came 58 ps late.
set target $register_mean
set reach [expr {100 * $dbu}]
proc pick_feed {pin_x pin_y tap_delay} {
    global tree_nets target reach
    set best ""
    set best_cost 1e9
    foreach entry $tree_nets {
        lassign $entry net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $reach} {
            continue
        }
        # One picosecond of error weighs as much as 4 um of wire
        set cost [expr {abs($arrival + $tap_delay - $target) + $distance / 4000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $entry
        }
    }
    if {$best eq ""} {
        error "no register tree net within [expr {$reach / $dbu}] um of an SRAM clock pin"
    }
    return $best
}

set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set taps {}
set checked {}
foreach pin $macro_clock_pins {
    set macro [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed [pick_feed $pin_x $pin_y 35.0]
    set name [regsub -all {[\\\[\]]} [lsearch -inline -glob [split [$macro getName] .] gen_*] {}]
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$name]
    set tap_net [odb::dbNet_create $block sram_clock_$name]
    $tap_net setSigType CLOCK
    odb::dbITerm_connect [$tap findITerm A] [lindex $feed 0]
    odb::dbITerm_connect [$tap findITerm Y] $tap_net
    odb::dbITerm_connect $pin $tap_net
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED
    lappend taps [list $macro $tap $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

set report [open $stage_dir/sram_clock_taps.rpt w]
puts $report [format "registers' mean clock arrival at SS %.1f ps, SRAM target %.1f ps" $register_mean $target]
puts $report [format "%-28s %-40s %8s %8s %8s" macro "fed from" feed tap sram]
foreach entry $taps {
    lassign $entry macro tap pin_x pin_y
    set feed_net [[$tap findITerm A] getNet]
    set feed_arrival [rise_arrival [get_pins [$tap getName]/A]]
    set sram_arrival [rise_arrival [get_pins [$macro getName]/clk]]
    set tap_delay [expr {$sram_arrival - $feed_arrival}]
    if {abs($sram_arrival - $target) > 10.0} {
        set feed [pick_feed $pin_x $pin_y $tap_delay]
        if {[lindex $feed 0] ne $feed_net} {
            [$tap findITerm A] disconnect
            odb::dbITerm_connect [$tap findITerm A] [lindex $feed 0]
            set feed_net [lindex $feed 0]
        }
    }
    lappend checked [list $macro $tap $feed_net]
}
estimate_parasitics -placement

# Outliers
# The choice above reads each net's arrival at its driver, not at the far end of the stub to the tap. Where
# the registers near a macro's pin are few, only a distant leaf may lie within reach, and in one placement
# the outer north-east macro came 82 ps late that way. A macro still more than 10 ps off the target tries the
# eight nets within 150 um that the first estimate ranks best, each measured with the tap on it, and keeps
# the one that comes nearest the target.
set reach [expr {150 * $dbu}]
set refined {}
foreach entry $checked {
    lassign $entry macro tap feed_net
    set sram_pin [get_pins [$macro getName]/clk]
    set best_error [expr {abs([rise_arrival $sram_pin] - $target)}]
    if {$best_error > 10.0} {
        set tap_box [$tap getBBox]
        set tap_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
        set tap_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
        set ranked {}
        foreach candidate $tree_nets {
            lassign $candidate net x y arrival
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$distance <= $reach} {
                lappend ranked [list $net [expr {abs($arrival + 35.0 - $target) + $distance / 4000.0}]]
            }
        }
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 7] {
            set net [lindex $candidate 0]
            if {$net eq $feed_net} {
                continue
            }
            set previous [[$tap findITerm A] getNet]
            [$tap findITerm A] disconnect
            odb::dbITerm_connect [$tap findITerm A] $net
            estimate_parasitics -placement
            set error [expr {abs([rise_arrival $sram_pin] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set feed_net $net
            } else {
                [$tap findITerm A] disconnect
                odb::dbITerm_connect [$tap findITerm A] $previous
            }
        }
        estimate_parasitics -placement
    }
    lappend refined [list $macro $tap $feed_net]
}
set checked $refined
foreach entry $checked {
    lassign $entry macro tap feed_net
    puts $report [format "%-28s %-40s %8.1f %8.1f %8.1f" [$macro getName] [$feed_net getName] \
        [rise_arrival [get_pins [$tap getName]/A]] [rise_arrival [get_pins [$tap getName]/Y]] \
        [rise_arrival [get_pins [$macro getName]/clk]]]
}
close $report

# Scan chains in tree order
# Stitched by place alone, neighbours in a chain often sit under different leaves of the tree, where the 5 %
# derates on the unshared part of the tree outweigh the direct QN to SI path. In the first run 8,200 of the
# 8,900 hold buffers sat on scan data pins. Every chain keeps its flops and its scan ports, and now runs
# through them leaf by leaf, taking the leaves in the order in which the placed chain first reached them.

# The SI pins and scan output gate behind a net. Repair may have put buffers or pairs of inverters in
# front of them, which are followed, and a load behind an odd count of inverters is refused.
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
            if {$inverted} {
                error "[$inst getName] takes the scan chain through an odd count of inverters"
            }
            lappend found $iterm
        } elseif {[tree_cell $inst]} {
            set flip [string match *INV* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

# A buffer left driving nothing goes, and so does the net into it if that is left bare. Flops stay, since
# each gets its next scan load back below, and so do the ports' own buffers.
proc drop_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![tree_cell [$iterm getInst]] || [[$iterm getInst] isDoNotTouch]} {
            return
        }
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
        drop_dangling $input
    }
}

set report [open $stage_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %6s  %s" chain clock flops leaves "last flop"]
for {set index 0} {$index < 16} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    set order {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan chain $index forks or ends after [llength $order] flops"
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "SI"} {
            set gate [$load getInst]
            break
        }
        lappend order [$load getInst]
        set net [[[$load getInst] findITerm QN] getNet]
    }

    # The chain starts again on the net that fed its first flop, behind the port's buffer
    set head [[[lindex $order 0] findITerm SI] getNet]
    set leaves {}
    foreach flop $order {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        set old_net [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        if {$old_net ne $head} {
            drop_dangling $old_net
        }
    }
    set old_net [[$gate findITerm A] getNet]
    [$gate findITerm A] disconnect
    drop_dangling $old_net
    set order [concat {*}[dict values $leaves]]
    set tail [llength $order]
    while {[string match *.stage1\$* [[lindex $order [incr tail -1]] getName]]} {}
    set order [concat [lreplace $order $tail $tail] [lindex $order $tail]]

    set previous $head
    foreach flop $order {
        odb::dbITerm_connect [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            odb::dbITerm_connect [$flop findITerm QN] $previous
        }
    }
    odb::dbITerm_connect [$gate findITerm A] $previous
    set last_flop [lindex $order end]
    $gate setLocation {*}[$last_flop getLocation]
    set clock [expr {$index < 14 ? "clk" : "ring_clk"}]
    puts $report [format "%-6d %-9s %6d %6d  %s" $index $clock [llength $order] [dict size $leaves] [$last_flop getName]]
}
close $report
detailed_placement

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_inputs
estimate_parasitics -placement
write_timing_report $stage_dir/cts_timing_unrepaired.rpt
write_corner_summary $stage_dir/cts_unrepaired.rpt cts-unrepaired

# Repair
# Hold is repaired at both corners, here only where it fails. Global route repairs it again on its nearer
# estimate, with a margin for the extracted wires.
repair_timing -setup
repair_timing -hold
detailed_placement
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved [move_clock_cells [expr {1 + $pass}]]
    puts "clock cells back in the rail ends after legalization, pass $pass: $moved"
    if {$moved == 0} {
        break
    }
    if {$pass == 4} {
        error "$moved clock cells still stand between a side edge and its VDD stack"
    }
    detailed_placement
}
check_placement

# Reports
estimate_parasitics -placement
write_timing_report $stage_dir/cts_timing.rpt
write_corner_summary $stage_dir/cts.rpt cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_design_area
write_db $::env(STAGE_OUT)
