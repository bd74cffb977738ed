# Supply grid: M1 and M2 rails, M8 and M9 straps, via stacks to the rails and to the SRAMs' M4 stripes

source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap columns
# M9 pairs run from the centre of the west-most surfel macro to that of the east-most one, at the macro
# pitch stretched to fit, so every macro has a pair over it (floorplan.tcl centres the split macros on them)
set core [$block getCoreArea]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set centres [lsort -real -unique $centres]
set macro_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set column_span [expr {[lindex $centres end] - [lindex $centres 0]}]
set column_pitch [expr {$column_span / round($column_span / $macro_pitch)}]
set strap_width 1.6
set strap_spacing 1.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set column_offset [expr {[lindex $centres 0] - $pair_width / 2 - [$core xMin] / double($dbu)}]

# Core and SRAM grids, with the straps added at rail ends below, each a net, a centre and a width in um
proc build_grid {added} {
    global strap_width strap_spacing column_pitch column_offset core dbu

    # Core grid
    # The rail stacks are four cuts wide, so each strap costs the signal layers under it about 0.4 um of tracks
    # rather than its full width
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch [format %.3f $column_pitch] -offset [format %.3f $column_offset]
    # A pair halfway between each two
    # With one pair a column the M1 and M2 rails carried each cell's current up to half a column (11.7 um) to the
    # nearest stack, and rows beside the split macros, whose own pair stands over the macro, up to 16 um from one
    # side only: the static drop of the whole sign-off run on that grid was 20.8 mV on VDD and 17.9 mV on VSS
    # against 14 mV (2 %), worst beside the split macros and in the spine. With added pairs over the spine alone,
    # a clock buffer in the west middle band still dropped 15.5 mV. Over the surfel groups an added pair stands
    # on the channel between two macros, which has no rows, so it only feeds the middle bands.
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch [format %.3f $column_pitch] -offset [format %.3f [expr {$column_offset + $column_pitch / 2}]]
    foreach {net centre width} $added {
        add_pdn_stripe -grid core -layer M9 -width $width -nets $net -number_of_straps 1 -pitch 10.0 \
            -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] \
            -offset [format %.3f [expr {$centre - [$core xMin] / double($dbu)}]]
    }

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch {0.114 0.114}

    # SRAM grid, down from the M9 straps to the M4 stripes
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
        -orient {R0 R180 MX MY} -halo {3.0 2.0 3.0 2.0} -grid_over_boundary
    # Four cuts across, as at the rails. Across the whole 1.6 um strap the stack's M7 pads were 1.5 um wide,
    # over the deck's 0.64 um limit on a horizontal M7 shape (M7.W.2).
    add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
    file delete -force $::stage_dir/pdn_failed_vias.rpt
    pdngen -failed_via_report $::stage_dir/pdn_failed_vias.rpt
}

# M9 straps of one net as {xMin xMax} in um, left to right
proc m9_straps {net} {
    global block dbu
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    return [lsort -real -index 0 -unique $straps]
}

# Centre and width of a strap within left and right, on the 2 nm grid that the generator takes for its edges
proc strap_on_grid {left right} {
    set first [expr {int(ceil($left / 0.002 - 1e-6))}]
    set last [expr {int(floor($right / 0.002 + 1e-6))}]
    if {($last - $first) % 2} {
        incr last -1
    }
    return [list [expr {($first + $last) * 0.001}] [expr {($last - $first) * 0.002}]]
}

build_grid {}

# Rail ends beside the split macros
# A split macro's own strap pair stands over the macro, so the rows on each side of it end at its keep-out
# with the nearest stack of one net up to 4.9 um away (6.5 um for VSS), and their rails are fed from the far
# side only. In run 6 two clock leaf buffers at the row end east of the east macro read 12.35 mV on VDD, 10 mV
# of it along 5 um of rail. Such a row end gets a narrow strap of its far net over its last sites, with stacks
# down to the rails. The generator silently drops an added strap 0.5 um wide or more, or one closer than about
# 1.05 um to a strap of the other net, so these are at most 0.48 um wide and 1.1 um from the next strap.
# Where both nets need one at the same row end, as beside the five-lane derivative's split macros, the
# second stands 1.1 um beyond the first.
set added_width 0.48
set added_spacing 1.1
# A stack flush with the rail's end is refused as obstructed, so the strap keeps 60 nm from it
set rail_end_clearance 0.06
set added {}

# The generator runs each strap over the whole core. Only the rows cut by the macro's keep-out (2 um above
# and below it) need it, and its stacks elsewhere took tracks in the logic for nothing, so strap, stacks and
# pin are cut back to that span and a rail more.
set span_margin [expr {round(2.6 * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
        continue
    }
    set macro [$inst getBBox]
    set west_end {}
    set east_end {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
            continue
        }
        if {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < 4 * $dbu} {
            lappend west_end [expr {[$box xMax] / double($dbu)}]
        } elseif {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < 4 * $dbu} {
            lappend east_end [expr {[$box xMin] / double($dbu)}]
        }
    }
    if {[llength [lsort -unique $west_end]] != 1 || [llength [lsort -unique $east_end]] != 1} {
        error "rows beside [$inst getName] do not end in one line on each side"
    }
    set west_end [lindex $west_end 0]
    set east_end [lindex $east_end 0]
    set all_straps [lsort -real -index 0 [concat [m9_straps VDD] [m9_straps VSS]]]
    foreach net {VDD VSS} {
        set west_gap 1e9
        set east_gap 1e9
        foreach strap [m9_straps $net] {
            set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
            if {$centre <= $west_end} {
                set west_gap [expr {min($west_gap, $west_end - $centre)}]
            }
            if {$centre >= $east_end} {
                set east_gap [expr {min($east_gap, $centre - $east_end)}]
            }
        }
        if {$west_gap > 4.0} {
            set left 0
            foreach strap $all_straps {
                if {[lindex $strap 1] < $west_end} {
                    set left [expr {[lindex $strap 1] + $added_spacing}]
                }
            }
            set right [expr {min($left + $added_width, $west_end - $rail_end_clearance)}]
            if {$right - $left < 0.25} {
                error [format "no room for a %s strap at the row end %.3f um west of [$inst getName]" $net $west_end]
            }
            lappend added $net {*}[strap_on_grid $left $right]
            lappend spans [expr {[$macro yMin] - $span_margin}] [expr {[$macro yMax] + $span_margin}]
            set all_straps [lsort -real -index 0 [concat $all_straps [list [list $left $right]]]]
        }
        if {$east_gap > 4.0} {
            set right 1e9
            foreach strap $all_straps {
                if {[lindex $strap 0] > $east_end && [lindex $strap 0] - $added_spacing < $right} {
                    set right [expr {[lindex $strap 0] - $added_spacing}]
                }
            }
            set left [expr {max($right - $added_width, $east_end + $rail_end_clearance)}]
            if {$right - $left < 0.25} {
                error [format "no room for a %s strap at the row end %.3f um east of [$inst getName]" $net $east_end]
            }
            lappend added $net {*}[strap_on_grid $left $right]
            lappend spans [expr {[$macro yMin] - $span_margin}] [expr {[$macro yMax] + $span_margin}]
            set all_straps [lsort -real -index 0 [concat $all_straps [list [list $left $right]]]]
        }
    }
}
pdngen -ripup
pdngen -reset
build_grid $added

foreach {net centre width} $added {ymin ymax} $spans {
    set x1 [expr {round(($centre - $width / 2) * $dbu)}]
    set x2 [expr {round(($centre + $width / 2) * $dbu)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < $x1 || $x > $x2} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M1" && ($y < $ymin || $y > $ymax)} {
                    odb::dbSBox_destroy $box
                }
            } elseif {[[$box getTechLayer] getName] ni {M1 M2 M9}} {
                # The stacks' own metal between their vias
                if {$y < $ymin || $y > $ymax} {
                    odb::dbSBox_destroy $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                set left [$box xMin]
                set right [$box xMax]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $left $ymin $right $ymax $shape
            }
        }
    }
    # The generator gives each net one pin with a box for every strap, so the pin is made again
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set trimmed 0
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x >= $x1 && $x <= $x2} {
                    lappend boxes [$box getTechLayer] [$box xMin] $ymin [$box xMax] $ymax
                    set trimmed 1
                } else {
                    lappend boxes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            if {$trimmed} {
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                foreach {layer left bottom right top} $boxes {
                    odb::dbBox_create $bpin $layer $left $bottom $right $top
                }
                $bpin setPlacementStatus $status
            }
        }
    }
}

# Each added strap must stand where it was asked for, with stacks down to the rails
foreach {net centre width} $added {
    set found 0
    foreach strap [m9_straps $net] {
        if {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $centre) < 0.01 && abs([lindex $strap 1] - [lindex $strap 0] - $width) < 0.01} {
            set found 1
        }
    }
    set stacks 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre) < $width / 2} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M2"} {
                    incr stacks
                }
            }
        }
    }
    if {!$found || $stacks < 20} {
        error [format "the added %s strap at %.3f um has %s and %d stacks to the rails" $net $centre \
            [expr {$found ? "its place" : "no shape"}] $stacks]
    }
    lappend rail_end_report [format "%s strap at %.3f um, %.3f um wide, %d stacks to the rails" $net $centre $width $stacks]
}

# M8 straps
# An M8 strap must not lie over a rail of the other net, whose stacks up to M9 pass through M8, so each strap
# is 0.32 um wide and centred on a rail of its own net (rails alternate every 0.27 um, VSS at the core's bottom
# edge). The grid generator refuses such straps near rails, so they are drawn here and joined to M9 below.
# Straps repeat every 82 rails (22.14 um, near the M9 pitch), VDD 41 rails above VSS.
set rail_pitch 0.270
set strap_rails 82
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [expr {round(0.160 * $dbu)}]
set m8_straps {}
foreach net {VSS VDD} first_rail [list 20 [expr {20 + $strap_rails / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set rail $first_rail} {($rail + 1) * $rail_pitch < [$core dy] / double($dbu)} {incr rail $strap_rails} {
        set y [expr {[$core yMin] + round($rail * $rail_pitch * $dbu)}]
        odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
        lappend m8_straps $net $y
    }
}

# Thin the SRAM stacks to every fourth stripe pair, every second over the split macros
# Each stack takes two or three M6 tracks over the macro, which the crossbar needs to cross the groups. The
# stripes are 0.768 um apart for each net, counted from the macro's own origin. A stack within 0.3 um of an M8
# strap goes too: against the other net it would short, and on its own net its M8 pad stood 16 nm past the
# strap's edge, which the router's check marked as 16 Min Step faults. The metal patches that the generator
# adds to a stack go with its vias.
set stripe_pitch 0.768
# A split macro draws nearly as much as a surfel macro on a quarter of its area, and with every fourth pair
# its 13 stacks a net carried 0.48 mA each, twice a surfel macro's share. Its VSS pins dropped 14.8 mV at
# the sign-off's macro power, over the 14 mV limit, so a split macro keeps every second stripe pair.
set stack_step {fakeram_256x128 4 fakeram7_256x32 2}
set stacks {}
set clearance [expr {round(0.300 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {!([$box isVia] || [$box getWireShapeType] eq "DRCFILL") || [$box getDY] > 0.2 * $dbu} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach inst $macros {
                set macro [$inst getBBox]
                if {$x < [$macro xMin] || $x > [$macro xMax] || $y < [$macro yMin] || $y > [$macro yMax]} {
                    continue
                }
                if {[$inst getOrient] in {MX R180}} {
                    set local [expr {([$macro yMax] - $y) / double($dbu)}]
                } else {
                    set local [expr {($y - [$macro yMin]) / double($dbu)}]
                }
                set keep [expr {int(floor($local / $stripe_pitch)) % [dict get $stack_step [[$inst getMaster] getName]] == 0}]
                foreach {strap_net strap_y} $m8_straps {
                    if {abs($strap_y - $y) < $clearance} {
                        set keep 0
                    }
                }
                if {$keep && [$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M4"} {
                        dict incr stacks "[$inst getName] $net"
                    }
                } elseif {!$keep} {
                    odb::dbSBox_destroy $box
                }
                break
            }
        }
    }
}

# M8 to M9
pdngen -reset
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Both nets in one piece, since cutting stacks back can leave their metal behind
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net has shapes cut off from its grid"
    }
}

# Every macro must keep both supplies, counted by the M4 vias of its stacks
set report [open $stage_dir/pdn.rpt w]
puts $report [format "M9 strap pairs every %.3f um from %.3f um, straps %.1f um wide" \
    [expr {$column_pitch / 2}] $column_offset $strap_width]
puts $report "M8 straps [expr {[llength $m8_straps] / 2}], 0.32 um wide"
foreach line $rail_end_report {
    puts $report "rail ends: $line"
}
foreach inst $macros {
    foreach net {VDD VSS} {
        set count 0
        if {[dict exists $stacks "[$inst getName] $net"]} {
            set count [dict get $stacks "[$inst getName] $net"]
        }
        puts $report [format "%-40s %s stacks %d" [$inst getName] $net $count]
        if {$count == 0} {
            close $report
            error "[$inst getName] has no $net stack left"
        }
    }
}
close $report

write_db $::env(STAGE_OUT)
