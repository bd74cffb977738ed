# Metal-only functional patch on a routed database: spare cells take the new logic, only connections change

set without_constraints 1
source [file dirname [info script]]/load.tcl

# Patch language
# A patch file names existing nets by a pin of release 1.2's database ("tap") and clocks by a register that
# they clock ("clock_of"), gives each new gate or flop a spare of its function ("cell"), and moves existing pins
# onto new nets ("move"). A net is a tap's name or a new net's name, and a flop's clock pin takes a clock's
# name: it joins the leaf net of that clock that serves the register nearest to the spare. A cell may name
# an instance to stand near (-near).
set taps {}
set tap_pins {}
set clocks {}
set new_nets {}
set cells {}
set moves {}
set touched {}

proc pin_of {path} {
    set slash [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "patch: no instance [string range $path 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "patch: no pin $path"
    }
    return $iterm
}

proc tap {name path} {
    global taps tap_pins
    set net [[pin_of $path] getNet]
    if {$net eq "NULL"} {
        error "patch: $path is not connected"
    }
    dict set taps $name $net
    dict set tap_pins $name $path
}

proc clock_of {name path} {
    global clocks
    dict set clocks $name [clock_root [[pin_of $path] getNet]]
}

# The clock gate or port at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "patch: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            error "patch: clock net [$net getName] is driven by $master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "patch: a clock net ends undriven"
}

proc cell {name function pins args} {
    global cells
    set near ""
    if {[llength $args] == 2 && [lindex $args 0] eq "-near"} {
        set near [lindex $args 1]
    } elseif {[llength $args]} {
        error "patch: cell $name takes only -near INSTANCE after its pins"
    }
    dict set cells $name [list $function $pins $near]
}

proc move {path net} {
    global moves
    lappend moves [list $path $net]
}

source $::env(PATCH)

# Nets of the patch
proc patch_net {name} {
    global taps new_nets block
    if {[dict exists $taps $name]} {
        return [dict get $taps $name]
    }
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block patch_$name]
    }
    return [dict get $new_nets $name]
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a cell's logic is: the middle of the drivers of its tapped nets, of the cells already placed that
# drive its new nets, and of the pins that move onto its output
proc logic_centre {pins} {
    global taps drivers moves
    set points {}
    foreach {pin name} $pins {
        set net ""
        foreach entry $moves {
            if {[lindex $entry 1] eq $name} {
                lappend points [pin_centre [pin_of [lindex $entry 0]]]
            }
        }
        if {[dict exists $taps $name]} {
            set net [dict get $taps $name]
        } elseif {[dict exists $drivers $name]} {
            lappend points [pin_centre [lindex [[dict get $drivers $name] getITerms] 0]]
            continue
        } else {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [pin_centre $iterm]
            }
        }
    }
    if {![llength $points]} {
        return ""
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The leaf net of a clock root that clocks the flop nearest to an instance
proc nearest_leaf {inst root} {
    global block
    lassign [pin_centre [lindex [$inst getITerms] 0]] x y
    set best ""
    set best_distance 1e30
    set roots {}
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
            continue
        }
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [pin_centre [$other findITerm CLK]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        if {![dict exists $roots [$net getName]]} {
            dict set roots [$net getName] [clock_root $net]
        }
        if {[dict get $roots [$net getName]] eq $root} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no register is clocked from $root"
    }
    return $best
}

# Spares by function, in island order
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> function] && $function ne "tie"} {
        dict lappend free $function $inst
    }
}

proc mark_touched {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

# Cells
# Each takes the free spare of its function nearest to the middle of its logic, in the order listed, or
# nearest to the instance that -near names, which keeps a weak tapped gate's wire short or puts a buffer
# midway along a long net.
set placed {}
set drivers {}
set report [open $stage_dir/patch.rpt w]
puts $report [format "%-16s %-7s %-26s %9s %9s %9s" cell function spare "x um" "y um" "from um"]
dict for {name entry} $cells {
    lassign $entry function pins near
    if {$near ne ""} {
        set inst [$block findInst $near]
        if {$inst eq "NULL"} {
            error "patch: no instance $near to place $name by"
        }
        set centre [pin_centre [lindex [$inst getITerms] 0]]
    } else {
        set centre [logic_centre $pins]
    }
    if {$centre eq ""} {
        error "patch: $name has no tapped or placed input to place it by"
    }
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $function] {
        lassign [pin_centre [lindex [$inst getITerms] 0]] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no free spare for $function"
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    dict set placed $name $best
    # A spare and its tie net are dont_touch against repair, which a patch must lift to reconnect them
    $best setDoNotTouch 0

    # Every named pin leaves its tie and joins its net; pins not named stay tied
    foreach {pin net_name} $pins {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: [$best getName] has no pin $pin"
        }
        mark_touched [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
        if {[dict exists $clocks $net_name]} {
            set net [nearest_leaf $best [dict get $clocks $net_name]]
            puts $report [format "%-16s clock pin of %s on %s" $name [$best getName] [$net getName]]
            odb::dbITerm_connect $iterm $net
            mark_touched $net
            continue
        }
        set net [patch_net $net_name]
        odb::dbITerm_connect $iterm $net
        mark_touched $net
        if {[$iterm isOutputSignal]} {
            dict set drivers $net_name $best
        }
    }
    lassign [pin_centre [lindex [$best getITerms] 0]] x y
    puts $report [format "%-16s %-7s %-26s %9.2f %9.2f %9.1f" $name $function [$best getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

dict for {name path} $tap_pins {
    puts $report "tap $name $path [[dict get $taps $name] getName]"
}

# Existing pins onto new nets
foreach entry $moves {
    lassign $entry path net_name
    set iterm [pin_of $path]
    mark_touched [$iterm getNet]
    $iterm disconnect
    set net [patch_net $net_name]
    odb::dbITerm_connect $iterm $net
    mark_touched $net
    puts $report "moved $path to [$net getName]"
}

# Changed nets lose their wires, for the router to draw them again
set wire_length 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "[dict size $touched] nets changed"
set list [open $stage_dir/changed_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
close $report

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
