# Hand-off views of one corner read back into a small top level and timed at its ports

set block $::env(DESIGN_NAME)
set work $::env(WORK)
file mkdir $work

proc fail {message} {
    puts stderr "readback_context: $message"
    exit 1
}

# Libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)

# Block ports, which the abstract and the view must name alike
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    fail "the LEF abstract has no macro $block"
}
set pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set pins [$term getName] [string tolower [$term getIoType]]
}
set view_cell [get_lib_cells */$block]
if {[llength $view_cell] != 1} {
    fail "the Liberty view has no cell $block"
}
set view_pins {}
foreach port [get_lib_pins -of_objects $view_cell] {
    dict set view_pins [get_name $port] [get_property $port direction]
}
foreach name [lsort -dictionary [dict keys $pins]] {
    if {![dict exists $view_pins $name]} {
        fail "pin $name of the abstract has no port in the view"
    }
    if {[dict get $view_pins $name] ne [dict get $pins $name]} {
        fail "pin $name is [dict get $pins $name] in the abstract and [dict get $view_pins $name] in the view"
    }
}
foreach name [dict keys $view_pins] {
    if {![dict exists $pins $name]} {
        fail "port $name of the view has no pin in the abstract"
    }
}
puts "readback_context: [dict size $pins] signal pins agree between the abstract and the view"

# Block constraints, a grade's or derivative's file with the shared file it reads
set mode_sdc $::env(FUNC_SDC)
set file [open $mode_sdc]
set text [read $file]
close $file
set included {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
foreach {line name} [regexp -all -inline -line $included $text] {
    set file [open [file join [file dirname $mode_sdc] $name]]
    set shared [read $file]
    close $file
    set text [string map [list $line $shared] $text]
}

# Top-level constraints
# Each top port has the name of the block port behind it, so clocks, mode, derates, drive, load and the reset
# bounds apply as they stand. Exceptions on the block's own pins and cells have no arc in the view and are
# left out, and so are the SRAMs' derates.
set period ""
set edges {}
set budgets {}
set kept {}
foreach line [split $text \n] {
    set line [string trim $line]
    switch -regexp -matchvar match -- $line {
        {^$} - {^#} - {^\}$} - {^if \{.*\} \{$} - {^unset } - {^source } - {^set core_path } {}
        {^set core_period (\d+)$} {
            if {$period eq ""} {
                set period [lindex $match 1]
            }
        }
        {^set (\w+) \[at_mean_arrival (\w+)\]$} {
            dict set edges [lindex $match 1] [lindex $match 2]
        }
        {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) \[get_ports (.+)\]$} {
            lassign $match - direction edge side budget ports
            set ports [string trim $ports "{}"]
            lappend budgets [list $direction $edge $side $budget $ports]
        }
        {core_path} - {_sync_first} - {get_lib_cells} {}
        {^create_clock } - {^set_clock_uncertainty } - {^set_propagated_clock } - {^set_case_analysis } -
        {^set_timing_derate -(early|late) \S+ -(cell|net)_delay$} - {^set_load } - {^set_driving_cell } -
        {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \S+\]$} -
        {^set_false_path -hold -from \[get_ports \S+\]$} {
            lappend kept $line
        }
        default {
            fail "no rule for this line of the constraints: $line"
        }
    }
}
if {$period eq "" || [llength $budgets] == 0 || [dict size $edges] == 0} {
    fail "the constraints give no core period or port budget"
}

# Top netlist
# Each block port is wired straight to a top port of the same name, which takes the block's own driving cell
# or load. A real cell in its place would add its whole delay to the path, while the budgets already hold the
# outside registers' and drivers' cells and the driving cell stands only for its load-dependent part.
set buses {}
foreach name [dict keys $pins] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set top ${block}_context
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer [dict get $buses $base]]
    if {[llength $bits]} {
        if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
            fail "bus $base has gaps"
        }
        set direction [dict get $pins "$base\[[lindex $bits 0]\]"]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    } else {
        set direction [dict get $pins $base]
        set range ""
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
}
set netlist $work/$top.v
set file [open $netlist w]
puts $file "module $top ([join [lsort [dict keys $buses]] {, }]);"
puts $file [join $declarations \n]
puts $file "  $block u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design $top

# Clocks, mode, derates and loads
# The view's clock-to-output arcs are written without derates, while its setup and hold checks carry them,
# so the derates must reach the block instance like any other cell.
set top_sdc $work/$top.sdc
set file [open $top_sdc w]
puts $file "# $top, functional mode at [string toupper $::env(CORNER)] (times in ps, loads in fF)"
foreach line $kept {
    set line [string map [list {$core_period} $period] $line]
    if {[string first {$} $line] >= 0} {
        fail "a kept line of the constraints still reads a variable: $line"
    }
    puts $file $line
}
close $file
read_sdc $top_sdc

# Clock at the outside registers
# The budgets count from the block's registers, which see the clock with the tree's latency that the view
# gives as its clock pins' min and max clock tree paths. The outside registers are taken to see it with the
# same latency after the top's own clock path, early for hold and late for setup.
set latencies {}
foreach clock [lsort -unique [dict values $edges]] {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
    if {![regexp {rise -> rise.*?-+\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
        fail "no latency of $clock at the block's clock pin"
    }
    dict set latencies $clock [list $early $late]
}

# Port budgets
# An input delay adds the late latency to -max and the early one to -min. An output delay subtracts the
# early latency from -max and the late one from -min.
set ports_sdc $work/${top}_ports.sdc
set file [open $ports_sdc w]
puts $file "# Port budgets of $top at [string toupper $::env(CORNER)], against the clock at the outside registers"
dict for {clock times} $latencies {
    puts $file "#   $clock early [lindex $times 0] ps, late [lindex $times 1] ps"
}
foreach entry $budgets {
    lassign $entry direction edge side budget ports
    if {![dict exists $edges $edge]} {
        fail "port budget against an unknown clock edge $edge"
    }
    set clock [dict get $edges $edge]
    lassign [dict get $latencies $clock] early late
    if {$direction eq "input"} {
        set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
    } else {
        set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
    }
    puts $file [format "set_%s_delay -clock %s -%s %.3f \[get_ports {%s}\]" $direction $clock $side $delay $ports]
}
close $file
read_sdc $ports_sdc

# Port groups, as in the block's own port timing but without the design's worst slack
set groups {
    points {pt_*}
    map {map_*}
    sums {sum_*}
    ring {ring_in* ring_shift ring_update ring_capture ring_out*}
    resets {rst_n ring_rst_n}
    scan {scan_en scan_in* scan_out*}
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT) w]
foreach crpr {on off} {
    sta::set_crpr_enabled [expr {$crpr eq "on"}]
    foreach side {max min} check {setup hold} {
        foreach {group patterns} $groups {
            set inputs [get_ports -quiet $patterns -filter "direction == input"]
            set outputs [get_ports -quiet $patterns -filter "direction == output"]
            puts $report "$crpr $check ${group}_in [expr {[llength $inputs] ? [worst $side -from $inputs] : "none"}]"
            puts $report "$crpr $check ${group}_out [expr {[llength $outputs] ? [worst $side -to $outputs] : "none"}]"
        }
    }
}
close $report
