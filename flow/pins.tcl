# Pins by side: streams of the west band on the west edge, the map on the north edge, the rest on the south edge

set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set spine_left [$core xMin]
set spine_right [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
    if {[$box xMax] < $core_middle} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}

# Two um clear of the macro rows at each end
set margin [expr {2 * $dbu}]
set west_range "[expr {($band_bottom + $margin) / double($dbu)}]-[expr {($band_top - $margin) / double($dbu)}]"
set spine_range "[expr {($spine_left + $margin) / double($dbu)}]-[expr {($spine_right - $margin) / double($dbu)}]"

set west_ports {}
set north_ports {}
set south_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match pt_* $name] || [string match sum_* $name]} {
        lappend west_ports $name
    } elseif {[string match map_* $name]} {
        lappend north_ports $name
    } else {
        lappend south_ports $name
    }
}
set_io_pin_constraint -region left:$west_range -pin_names $west_ports
set_io_pin_constraint -region top:$spine_range -pin_names $north_ports
set_io_pin_constraint -region bottom:$spine_range -pin_names $south_ports
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
