# Clock insertion delay and skew at every flop and SRAM clock pin, at SS, TT and FF

# The specification's limit at SS is 380 ps. On extracted wires the run fails above 360 ps, which keeps
# 20 ps for the sign-off's extraction, and on wires estimated from the placement, which read about 30 ps
# over the extracted ones, above 380 ps. INSERTION_LIMIT lowers it for the self-test.
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
set limit [expr {$extracted ? 360.0 : 380.0}]
if {[info exists ::env(INSERTION_LIMIT)]} {
    set limit $::env(INSERTION_LIMIT)
}
set corners {ss tt ff}

define_corners {*}$corners
foreach corner $corners {
    set libs LIB_FILES_[string toupper $corner]
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Extracted wires where the layout is routed, else estimates from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
    set wires "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# Early and late arrival of each clock's rising edge at a pin. Insertion delay is the late one, derates
# included, and skew is the spread of the midpoints, which are the arrivals without derates.
proc arrivals {pin corner} {
    if {[catch {with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}}]} {
        with_output_to_variable text {report_arrival -corner $corner -digits 3 $pin}
    }
    set found {}
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

# Sinks
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    lappend sinks [list $pin $kind]
}

# Arrivals by clock, corner and kind
set table {}
set failures {}
foreach entry $sinks {
    lassign $entry pin kind
    foreach corner $corners {
        dict for {clock times} [arrivals $pin $corner] {
            lassign $times early late
            dict lappend table "$clock $corner $kind" [list $late [expr {($early + $late) / 2.0}] [get_full_name $pin]]
            if {$late > $limit} {
                lappend failures [format "%s %s %.1f ps at %s" $clock $corner $late [get_full_name $pin]]
            }
        }
    }
}

set out [open $::env(REPORT) w]
puts $out "clock insertion delay and skew, wires $wires, limit $limit ps"
puts $out [format "%-9s %-6s %-5s %6s %9s %9s %9s %8s  %s" clock corner kind pins "min ps" "mean ps" "max ps" "skew ps" "latest pin"]
set missing {}
foreach clock {clk ring_clk} {
    foreach corner $corners {
        foreach kind {flop sram all} {
            if {$kind eq "all"} {
                set rows {}
                foreach part {flop sram} {
                    if {[dict exists $table "$clock $corner $part"]} {
                        lappend rows {*}[dict get $table "$clock $corner $part"]
                    }
                }
            } elseif {[dict exists $table "$clock $corner $kind"]} {
                set rows [dict get $table "$clock $corner $kind"]
            } else {
                set rows {}
            }
            if {![llength $rows]} {
                if {$kind eq "flop"} {
                    lappend missing "$clock $corner"
                }
                continue
            }
            set lates [lmap row $rows {lindex $row 0}]
            set mids [lmap row $rows {lindex $row 1}]
            set latest [lindex [lsort -real -decreasing -index 0 $rows] 0 2]
            puts $out [format "%-9s %-6s %-5s %6d %9.1f %9.1f %9.1f %8.1f  %s" $clock $corner $kind [llength $rows] \
                [tcl::mathfunc::min {*}$lates] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
                [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] $latest]
        }
    }
}

# The register mean against each SRAM clock pin, at SS
set ss_flops [lmap row [dict get $table "clk ss flop"] {lindex $row 1}]
set flop_mean [expr {[tcl::mathop::+ {*}$ss_flops] / [llength $ss_flops]}]
puts $out ""
puts $out [format "SRAM clock pins at SS against the flops' mean of %.1f ps, without derates" $flop_mean]
foreach row [lsort -index 2 [dict get $table "clk ss sram"]] {
    lassign $row late mid name
    puts $out [format "  %-45s %8.1f ps  %+6.1f ps" $name $mid [expr {$mid - $flop_mean}]]
}

foreach item $missing {
    lappend failures "no flop arrival for $item"
}
if {[llength $failures]} {
    puts $out ""
    puts $out "FAIL [llength $failures] pins or clocks"
    foreach line [lrange [lsort $failures] 0 19] {
        puts $out "  $line"
    }
    close $out
    error "clock insertion: [llength $failures] failures, first [lindex [lsort $failures] 0]"
}
puts $out ""
puts $out "PASS every flop and SRAM clock pin at or under $limit ps"
close $out
