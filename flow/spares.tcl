# Spare-cell islands for metal-only changes, placed after global placement and before the clock tree

source [file dirname [info script]]/load.tcl

# Island contents
# Two scan flops, drive and hold buffers, inverters, the common two- and three-input gates, the complex
# gates that a small control change maps onto, and a parity pair. All RVT, the design's main flavour: an
# SLVT spare would leak all its life and count against the SLVT share.
set island_cells {
    sdff SDFHx1_ASAP7_75t_R 2
    inv INVx2_ASAP7_75t_R 2
    buf BUFx4f_ASAP7_75t_R 1
    hold BUFx2_ASAP7_75t_R 1
    nand2 NAND2xp5_ASAP7_75t_R 2
    nor2 NOR2xp33_ASAP7_75t_R 2
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    nand3 NAND3xp33_ASAP7_75t_R 1
    nor3 NOR3xp33_ASAP7_75t_R 1
    aoi21 AOI21xp5_ASAP7_75t_R 1
    oai21 OAI21xp5_ASAP7_75t_R 1
    aoi22 AOI22xp5_ASAP7_75t_R 1
    oai22 OAI22xp5_ASAP7_75t_R 1
    ao21 AO21x1_ASAP7_75t_R 1
    oa21 OA21x2_ASAP7_75t_R 1
    xor2 XOR2xp5_ASAP7_75t_R 1
    xnor2 XNOR2xp5_ASAP7_75t_R 1
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# Free area
# An island's cells take about 9 um of row, so they sit in three rows of a 4 um wide box that must lie in
# the core and clear of every macro by 2 um.
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
            [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
    }
}

proc island_fits {x y} {
    global core_x1 core_y1 core_x2 core_y2 macro_boxes
    set x1 [expr {$x - 2.5}]
    set x2 [expr {$x + 2.5}]
    set y1 [expr {$y - 0.6}]
    set y2 [expr {$y + 0.6}]
    if {$x1 < $core_x1 + 1.0 || $x2 > $core_x2 - 1.0 || $y1 < $core_y1 + 1.0 || $y2 > $core_y2 - 1.0} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            return 0
        }
    }
    return 1
}

# Islands on a grid
# A 27 um pitch puts an island within 27 um of wire, Manhattan, of every cell in the open core: some 4.7 fF
# and 0.9 kohm on M2.
set pitch 27.0
set islands {}
for {set y [expr {$core_y1 + $pitch / 2.0}]} {$y < $core_y2} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_x1 + $pitch / 2.0}]} {$x < $core_x2} {set x [expr {$x + $pitch}]} {
        if {[island_fits $x $y]} {
            lappend islands [list grid $x $y]
        }
    }
}

# Islands at the units most likely to change
# One more at the middle of the registers of each unit that a late change is most likely to touch: the sum
# output and status beat, the normal-equation unit's control, the status sender, the search core's scheduler
# and retire, the reorder buffer, the map loader, the point intake, the boundary control and the ring.
set units {
    sum_output u_result_path.output_stage.
    equations u_result_path.normal_equations.
    status u_status_sender.
    scheduler u_search_core.scheduler
    retire u_search_core.retire
    reorder u_result_path.reorder.
    map_loader u_map_loader.
    intake u_point_path.intake
    boundary u_boundary_control.
    ring u_config_ring.
}
dict for {unit prefix} $units {
    set prefix $::env(CORE_PATH)$prefix
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers of $prefix for its spare island"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    # A middle that falls on a macro's keep-out moves out along the row
    set step 0.0
    while {![island_fits [expr {$x + $step}] $y] && ![island_fits [expr {$x - $step}] $y]} {
        set step [expr {$step + 1.0}]
        if {$step > 100.0} {
            error "no free place for the $unit island"
        }
    }
    set x [expr {[island_fits [expr {$x + $step}] $y] ? $x + $step : $x - $step}]
    lappend islands [list $unit $x $y]
}

# Rows by their bottom edge, for the orientation of each island row
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# Cells
# Every input of an island is tied low by one of the island's two tie cells, one for the flops and one for
# the gates, and every output is left open. A flop's clock pin is tied too, so it adds no load to the tree
# and burns no clock power; a patch moves it onto the nearest leaf net of the clock it needs. The flops are
# not in the scan chains. Spare cells are kept from repair by dont_touch, but not the flops, whose
# dont_touch stops the tree builder: repair leaves them alone anyway, since they time nothing.
set report [open $stage_dir/spares.rpt w]
puts $report [format "%-7s %-12s %9s %9s %6s %9s" island kind "x um" "y um" cells "area um2"]
set total_cells 0
set total_area 0.0
set index 0
foreach island $islands {
    lassign $island kind x y
    set name [format "spare_%02d" $index]
    set ties {}
    foreach group {flop gate} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$group]
        set net [odb::dbNet_create $block ${name}_low_$group]
        odb::dbITerm_connect [$tie findITerm L] $net
        dict set ties $group [list $tie $net]
    }
    set members [list [lindex [dict get $ties flop] 0] [lindex [dict get $ties gate] 0]]
    foreach {function master_name count} $island_cells {
        set master [[ord::get_db] findMaster $master_name]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${name}_${function}_$number]
            set group [expr {$function eq "sdff" ? "flop" : "gate"}]
            set net [lindex [dict get $ties $group] 1]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    odb::dbITerm_connect [$inst findITerm [$mterm getName]] $net
                }
            }
            lappend members $inst
        }
    }

    # Three rows of about 3 um, centred on the island's point, for the legalizer to settle
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_length [expr {$width / 3 + 4 * $site}]
    set start_x [expr {int(($x * $dbu - $row_length / 2 - [$core xMin]) / $site) * $site + [$core xMin]}]
    set row_y [expr {int(($y * $dbu - $row_height - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set cursor $start_x
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        if {$cursor + [$master getWidth] > $start_x + $row_length} {
            set cursor $start_x
            incr row_y $row_height
        }
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    foreach inst $members {
        if {![string match *_sdff_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    dict for {group tie} $ties {
        [lindex $tie 1] setDoNotTouch 1
    }
    puts $report [format "%-7s %-12s %9.1f %9.1f %6d %9.2f" $name $kind $x $y [llength $members] $area]
    incr total_cells [llength $members]
    set total_area [expr {$total_area + $area}]
    incr index
}

# Legalization
# Only the spares and the cells they land on move: every other cell is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Area and utilization with the spares
set standard_area 0.0
set macro_area 0.0
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set standard_area [expr {$standard_area + $area}]
    }
}
puts $report ""
puts $report [format "islands %d, spare cells %d, spare area %.1f um2, %.2f %% of the standard-cell area %.1f um2" \
    [llength $islands] $total_cells $total_area [expr {100.0 * $total_area / ($standard_area - $total_area)}] \
    [expr {$standard_area - $total_area}]]
puts $report [format "utilization, cells and macros over the core: %.2f %% with the spares, %.2f %% without" \
    [expr {100.0 * ($standard_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($standard_area - $total_area + $macro_area) / $core_area}]]
close $report

report_design_area
write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
