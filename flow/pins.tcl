# Pins at the places of release 1.0, which the top level's floorplan holds for both grades: points and sums
# on the west edge, the map on the north edge, the rest on the south edge

if {$::env(DESIGN_NAME) eq "fomalhaut_icp"} {
    source [file dirname [info script]]/pin_places.tcl
    return
}

# The five-lane derivative keeps the part's edges and order on its larger die. Each pin moves along its edge
# in proportion to the edge's length, onto the nearest track of its layer (48 nm pitch, 12 nm offset on M4 and
# M5), and its centre stays 42 nm inside the die.
set part_width 299.376
set part_height 199.584
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch 0.048
set offset 0.012
set inset 0.042

set channel [open [file dirname [info script]]/pin_places.tcl]
set placed 0
foreach line [split [read $channel] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (M4|M5) -location \{([\d.]+) ([\d.]+)\} -pin_size \{([\d.]+) ([\d.]+)\}$} \
            $line -> name layer x y size_x size_y]} {
        continue
    }
    if {$layer eq "M4"} {
        set x $inset
        set y [expr {$offset + round(($y * $height / $part_height - $offset) / $pitch) * $pitch}]
    } elseif {$y < $part_height / 2} {
        set x [expr {$offset + round(($x * $width / $part_width - $offset) / $pitch) * $pitch}]
        set y $inset
    } else {
        set x [expr {$offset + round(($x * $width / $part_width - $offset) / $pitch) * $pitch}]
        set y [expr {$height - $inset}]
    }
    place_pin -pin_name $name -layer $layer -location [list [format %.4f $x] [format %.4f $y]] -pin_size [list $size_x $size_y]
    incr placed
}
close $channel
if {$placed != 321} {
    error "placed $placed of the part's 321 signal pins"
}
