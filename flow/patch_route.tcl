# Routing of a patch's changed nets alone, every other wire held where it is

# The router redraws neighbours and clock trunks when it is given a routed database, whatever their wire
# type. Here every net that the patch left alone becomes a special net whose shapes are special wires, so
# the routers see only the changed nets and route them round the rest. Only the changed nets' wiring goes
# back into the patched layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF_IN)
set block [ord::get_db_block]
source [file dirname [info script]]/routing_layers.tcl

set file [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# Held wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held [expr {$held}] nets as $shapes special shapes, routing [dict size $changed] changed nets"

global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# The router's own count missed end-of-line faults at adjacent pins of one spare, which the full check
# finds. The new net of the patch in such a fault, and from the second round every changed net in it,
# loses its wires and is routed again round the rest, up to three times.
for {set round 1} {1} {incr round} {
    drt::check_drc -output_file $::env(DRC_REPORT)
    set file [open $::env(DRC_REPORT)]
    set faults [regexp -all -inline -line {^\s*srcs:.*$} [read $file]]
    close $file
    puts "routing round $round: [llength $faults] faults"
    if {![llength $faults]} {
        break
    }
    if {$round > 3} {
        error "the changed nets still have [llength $faults] routing faults, see $::env(DRC_REPORT)"
    }
    set again {}
    foreach fault $faults {
        set nets [regexp -all -inline {net:(\S+)} $fault]
        set names [lmap {- name} $nets {set name}]
        set chosen [expr {$round == 1 ? [lsearch -all -inline -glob $names patch_*] : $names}]
        if {![llength $chosen]} {
            set chosen $names
        }
        foreach name $chosen {
            if {[dict exists $changed $name]} {
                dict set again $name 1
            }
        }
    }
    if {![dict size $again]} {
        error "routing faults that involve no changed net, see $::env(DRC_REPORT)"
    }
    foreach name [dict keys $again] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "routed again: $name"
    }
    global_route -verbose
    detailed_route -verbose 1
}
write_def $::env(STAGE_DEF_OUT)
