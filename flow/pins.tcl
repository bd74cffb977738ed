# Pins at the places of release 1.0, which the top level's floorplan holds for both grades: points and sums
# on the west edge, the map on the north edge, the rest on the south edge

source [file dirname [info script]]/pin_places.tcl
