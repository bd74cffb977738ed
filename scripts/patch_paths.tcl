# Timing of a metal-only patch at one corner, with one corner loaded as sign-off does: the worst path into
# each register input that the patch drives, the worst path through each tapped net and through the other
# sinks of each clock leaf that it joins, and the clock arrival at each flop that it uses. With BEFORE set,
# the design is the one under the patch, and only the tapped nets and leaves are timed, for comparison.

source [file join [file dirname [info script]] .. flow timing_report.tcl]

set corner $::env(CORNER)
set check $::env(CHECK)
foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# The patch's own record: its cells, the pins it moved and the nets it changed
set file [open $::env(PATCH_REPORT)]
set spares {}
set moved {}
set tap_pins {}
set leaves {}
foreach line [split [read $file] \n] {
    if {[regexp {^\S+\s+\S+\s+(spare_\d+_\w+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+$} $line -> spare]} {
        lappend spares $spare
    } elseif {[regexp {^moved (\S+) to (\S+)$} $line -> pin net]} {
        lappend moved $pin
    } elseif {[regexp {^tap (\S+) (\S+) (\S+)$} $line -> name pin net]} {
        lappend tap_pins $pin
    } elseif {[regexp {^\S+\s+clock pin of (\S+) on (\S+)$} $line -> spare net]} {
        lappend leaves $net
    }
}
set before [expr {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""}]
close $file
if {![llength $spares]} {
    error "no patch cells found in $::env(PATCH_REPORT)"
}

proc pin_of_path {path} {
    set slash [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $path"
    }
    return [$inst findITerm [string range $path [expr {$slash + 1}] end]]
}

proc worst {args} {
    global check
    set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(REPORT) w]
puts $out [format "patch %s at %s, func mode, %s, wires from %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
    [expr {$before ? "before the patch" : "patched"}] $::env(SPEF)]
puts $out [format "%-12s %-44s %9s  %s" kind pin "slack ps" "start -> end"]
set failures 0
set endpoints {}
if {$before} {
    set spares {}
    set moved {}
}
foreach spare $spares {
    set inst [$block findInst $spare]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend endpoints "$spare/D"
    }
}
lappend endpoints {*}$moved
foreach pin $endpoints {
    lassign [worst -to [get_pins $pin]] slack start end
    if {$slack eq ""} {
        puts $out [format "%-12s %-44s %9s" endpoint $pin "untimed"]
        incr failures
        continue
    }
    puts $out [format "%-12s %-44s %9.1f  %s -> %s" endpoint $pin $slack $start $end]
}

# Tapped nets, each through its driver
set drivers {}
foreach pin $tap_pins {
    set net [[pin_of_path $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
    }
}
foreach name [dict keys $drivers] {
    lassign [worst -through [get_pins $name]] slack start end
    if {$slack ne ""} {
        puts $out [format "%-12s %-44s %9.1f  %s -> %s" through $name $slack $start $end]
    }
}

# The other sinks of each clock leaf that a used flop joins, as launch and as capture
foreach name [lsort -unique $leaves] {
    set sinks {}
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend sinks [$inst getName]
        }
    }
    set data_pins [get_pins [lmap sink $sinks {string cat $sink /D}]]
    set clock_pins [get_pins [lmap sink $sinks {string cat $sink /CLK}]]
    lassign [worst -to $data_pins] slack_in
    lassign [worst -from $clock_pins] slack_out
    puts $out [format "%-12s %-44s %9.1f  into its %d other flops, %.1f ps out of them" leaf $name $slack_in \
        [llength $sinks] $slack_out]
}

# Clock arrival at the used flops
if {$before} {
    close $out
    exit
}
foreach spare $spares {
    set inst [$block findInst $spare]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 1 [get_pins $spare/CLK]}
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        puts $out [format "%-12s %-44s %9s" clock "$spare/CLK" "unclocked"]
        incr failures
        continue
    }
    puts $out [format "%-12s %-44s %9.1f  %s, late arrival in ps" clock "$spare/CLK" $late $clock]
}
close $out
if {$failures} {
    error "$failures patch pins untimed or unclocked, see $::env(REPORT)"
}
