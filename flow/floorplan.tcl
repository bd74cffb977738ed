# Die, rows, tracks, SRAM macros, keep-outs, taps and pins

source [file dirname [info script]]/load.tcl

# Cell and macro area
# Flops are counted at their scan twin's size, since scan_swap.tcl replaces them right after this stage
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Die at 3:2 and core at 62 % starting utilization
# The core height is a whole number of rows, and of 0.048 um tracks plus half a track, so that the M4 pins of
# the macros turned upside down in the north groups land on M4 tracks once those macros are flush with the
# north edge. With the core 2.16 um (45 tracks) above the die's edge, that holds for a row count that leaves 4
# when divided by 8, and we take the one nearest the height at which a 3:2 die holds the core.
set utilization 0.62
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.270
set site_width 0.054
set core_x [expr {38 * $site_width}]
set core_y [expr {8 * $row_height}]
set b [expr {3.0 * $core_y - 2.0 * $core_x}]
set height [expr {(-$b + sqrt($b * $b + 6.0 * $core_area)) / 3.0}]
set rows [expr {int(round(($height / $row_height - 4) / 8.0)) * 8 + 4}]
set core_height [expr {$rows * $row_height}]

# The part keeps release 1.1's 5,468 sites, because the top level's floorplan holds that outline and its pins.
# The 62 % sized it at release 1.1's cell area. The five-lane derivative takes the width at which its own rows
# make a 3:2 die with the part's margins. The die's width follows from the core, and its height from the
# width, which leaves the north margin a little off the south one.
if {$::env(DESIGN_NAME) eq "fomalhaut_icp"} {
    set core_sites 5468
    if {$rows != 724} {
        error "the cells need $rows rows against release 1.1's 724"
    }
} else {
    set core_sites [expr {int(floor((1.5 * $core_height + $b) / $site_width))}]
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$die_width / 1.5}]
set north_margin [expr {$die_height - $core_y - $core_height}]
if {$north_margin < 1.5 || $north_margin > 3.0} {
    error [format "a 3:2 die leaves %.3f um north of the core" $north_margin]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Surfel macros in four corner groups of four, in bank order
# R0 puts the pin edge west and clk, addr_in, we_in and ce_in at its north end, so each group's orientation
# turns its pin edge toward the spine and that end toward the middle band
set surfel_banks {}
set split_banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend surfel_banks [$inst getName] }
        fakeram7_256x32 { lappend split_banks [$inst getName] }
    }
}
set surfel_banks [lsort -dictionary $surfel_banks]
set split_banks [lsort -dictionary $split_banks]
if {[llength $surfel_banks] != 16 || [llength $split_banks] != 2} {
    error "expected 16 surfel and 2 split macros, found [llength $surfel_banks] and [llength $split_banks]"
}

set macro_width 16.720
set macro_height 84.000
set channel 6.048
set group_width [expr {4 * $macro_width + 3 * $channel}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set band [expr {$core_height - 2 * $macro_height}]
set spine [expr {$core_width - 2 * $group_width}]
if {$band < 16.0 || $spine < 60.0} {
    error [format "core %.1f x %.1f um leaves a band of %.1f um and a spine of %.1f um, too small for the macro groups" \
        $core_width $core_height $band $spine]
}

set groups [list \
    north_west R180 $core_x [expr {$core_top - $macro_height}] \
    south_west MY $core_x $core_y \
    north_east MX [expr {$core_right - $group_width}] [expr {$core_top - $macro_height}] \
    south_east R0 [expr {$core_right - $group_width}] $core_y]
set bank 0
foreach {group orientation x y} $groups {
    for {set slot 0} {$slot < 4} {incr slot} {
        set name [lindex $surfel_banks $bank]
        set left [format %.3f [expr {$x + $slot * ($macro_width + $channel)}]]
        place_macro -macro_name $name -location [list $left [format %.3f $y]] -orientation $orientation -exact
        incr bank
    }
}

# Split macros on the centre line of the spine, pin edges facing each other across the crossbar
# The M9 strap pairs of pdn.tcl run in columns from the centre of the west-most surfel macro to that of the
# east-most one, at the macro pitch stretched to fit, so each split macro is centred on the column nearest
# the middle on its side to get a strap pair over it
set split_width 8.360
set split_height 42.000
set first_column [expr {$core_x + $macro_width / 2}]
set column_span [expr {$core_width - $macro_width}]
set column_pitch [expr {$column_span / round($column_span / ($macro_width + $channel))}]
set centre_x [expr {$core_x + $core_width / 2.0}]
set west_column [expr {$first_column + floor(($centre_x - $first_column) / $column_pitch - 0.01) * $column_pitch}]
set east_column [expr {$first_column + ceil(($centre_x - $first_column) / $column_pitch + 0.01) * $column_pitch}]
set split_y [expr {round(($core_y + ($core_height - $split_height) / 2.0) / 0.048) * 0.048}]
place_macro -macro_name [lindex $split_banks 0] -orientation MY -exact \
    -location [list [format %.3f [expr {$west_column - $split_width / 2}]] [format %.3f $split_y]]
place_macro -macro_name [lindex $split_banks 1] -orientation R0 -exact \
    -location [list [format %.3f [expr {$east_column - $split_width / 2}]] [format %.3f $split_y]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
# A 3 um keep-out on the sides and 2 um at the ends leaves the 6 um channels without rows, since rows that
# short would get no taps, and gives the pin edges room for their input buffers
set halo_x 3.0
set halo_y 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - round($halo_x * $dbu), [[$block getCoreArea] xMin])}]
    set y1 [expr {max([$box yMin] - round($halo_y * $dbu), [[$block getCoreArea] yMin])}]
    set x2 [expr {min([$box xMax] + round($halo_x * $dbu), [[$block getCoreArea] xMax])}]
    set y2 [expr {min([$box yMax] + round($halo_y * $dbu), [[$block getCoreArea] yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0

# Taps every 40 um in each row, staggered by 20 um from row to row, so that no cell lies more than 20 um
# from a tap where the kit allows 30
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins
source [file dirname [info script]]/pins.tcl

# Reports
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.0f um2 with flops at scan size, macros %.0f um2, utilization %.1f %%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "die aspect %.4f, north margin %.3f um, %d rows" [expr {$die_width / $die_height}] $north_margin $rows]
puts $report [format "middle band %.2f um, spine %.2f um" $band $spine]
foreach name [concat $surfel_banks $split_banks] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-40s %-5s %9.3f %9.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
report_design_area
report_wns > $stage_dir/floorplan_timing.rpt
report_tns >> $stage_dir/floorplan_timing.rpt

write_db $::env(STAGE_OUT)
