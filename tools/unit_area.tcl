# Area of one kept module, split into flip-flops, clock gates and the rest (its port logic), read from the
# per-module cell report (units.rpt) of the synthesis that keeps every module (SYNTH_UNITS in synth.tcl).
# Usage: tclsh tools/unit_area.tcl UNITS_RPT MODULE_STEM
# Exits 1 when the module, its area lines or its clock gates' module are not in the report.

if {$argc != 2} {
    puts stderr "usage: tclsh tools/unit_area.tcl UNITS_RPT MODULE_STEM"
    exit 2
}
lassign $argv path stem

set channel [open $path]
set lines [split [read $channel] \n]
close $channel

# Each module's section: own cell count, area and sequential area, its cells by type and its submodules
set sections {}
set module ""
foreach line $lines {
    if {[regexp {^=== (\S+) ===$} $line -> name]} {
        set module $name
        dict set sections $module [dict create cells "" area "" sequential "" types {} children {}]
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        dict set sections $module cells $count
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area type]} {
        dict set sections $module types $type [list $count $area]
    } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
        dict set sections $module children $child $count
    } elseif {[regexp {^\s+Chip area for module '\\?(\S+)': ([\d.]+)$} $line -> name area]} {
        dict set sections $module area $area
    } elseif {[regexp {^\s+of which used for sequential elements: ([\d.]+)} $line -> area]} {
        dict set sections $module sequential $area
    }
}

# A module with parameters other than its defaults is kept under a longer name that holds its own
set found [lsearch -all -inline -regexp [dict keys $sections] "(^|\\W)${stem}(\\W|$)"]
if {[dict exists $sections $stem]} {
    set found [list $stem]
}
if {[llength $found] != 1} {
    puts "FAIL no single kept module for $stem in $path: $found"
    exit 1
}
set module [lindex $found 0]
set section [dict get $sections $module]
foreach key {cells area} {
    if {[dict get $section $key] eq ""} {
        puts "FAIL $module has no $key line in $path"
        exit 1
    }
}
# A module without registers has no sequential line
set sequential [dict get $section sequential]
if {$sequential eq ""} {
    set sequential 0.0
}

# Flip-flops by cell type
set flops 0
foreach {type figures} [dict get $section types] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $type]} {
        incr flops [lindex $figures 0]
    }
}

# Clock gates: the clock_gate submodules, each one kept module of its own
set gates 0
set gate_area 0.0
dict for {child count} [dict get $section children] {
    if {$child ne "clock_gate"} {
        puts "FAIL $module holds submodule $child, which this split does not count"
        exit 1
    }
    if {![dict exists $sections clock_gate] || [dict get $sections clock_gate area] eq ""} {
        puts "FAIL no area for clock_gate in $path"
        exit 1
    }
    set gates $count
    set gate_area [expr {$count * [dict get $sections clock_gate area]}]
}

set own [dict get $section cells]
set area [dict get $section area]
set logic_cells [expr {$own - $flops}]
set logic_area [expr {$area - $sequential}]
puts [format "%s, kept-module synthesis at SS before scan: %d cells, %.1f um2" $module \
    [expr {$own + $gates}] [expr {$area + $gate_area}]]
puts [format "  flip-flops  %6d cells %8.1f um2" $flops $sequential]
puts [format "  clock gates %6d cells %8.1f um2" $gates $gate_area]
puts [format "  port logic  %6d cells %8.1f um2" $logic_cells $logic_area]
