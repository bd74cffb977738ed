# Flat synthesis of the block (fomalhaut_icp or its five-lane derivative), run by gatesyn with the settings from tools.mk

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries at SS, standard cells first because the first file sets the units
foreach lib $::env(LIB_FILES_SS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's rtl check pairs registers by name, so none may be dropped, merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# A count by unit keeps every module, and its netlist is not laid out
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all
}

# The derivative's wrapper sets its own lane count
set top $::env(DESIGN_NAME)
if {$top eq "fomalhaut_icp"} {
    read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
} else {
    read_rtl -top $top {*}$::env(RTL_FILES)
}

# Kept modules name their cells with '/', which the constraints' flat names do not match, so the count
# by unit runs on the two clocks alone
if {[info exists ::env(SYNTH_UNITS)]} {
    create_clock -name clk -period 709 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
}

# The clock gates are instantiated by hand and have no other reader than their registers
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Cells by unit: each module's own cells plus those of the modules below it, for the top's units and the
# units of the three paths
proc unit_cells {module} {
    global own below
    set total [dict get $own $module]
    foreach {count child} [dict get $below $module] {
        set total [expr {$total + $count * [unit_cells $child]}]
    }
    return $total
}

if {[info exists ::env(SYNTH_UNITS)]} {
    report_cell_usage > $out/units.rpt
    report_results > $out/results.rpt
    set own {}
    set below {}
    set channel [open $out/units.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "=== *" $line]} {
            if {![regexp {^=== (\S+) ===$} $line -> module]} {
                break
            }
            dict set own $module 0
            dict set below $module {}
        } elseif {[regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> count]} {
            dict set own $module $count
        } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
            dict lappend below $module $count $child
        }
    }
    close $channel
    # A module with parameters other than its defaults is kept under a longer name that holds its own
    proc module_named {stem} {
        global own
        if {[dict exists $own $stem]} {
            return $stem
        }
        set found [lsearch -all -inline -regexp [dict keys $own] "(^|\\W)${stem}(\\W|$)"]
        if {[llength $found] != 1} {
            error "no single kept module for $stem: $found"
        }
        return [lindex $found 0]
    }
    set summary [open $out/units_summary.rpt w]
    puts $summary [format "%-40s %8d" $top [unit_cells $top]]
    foreach unit {fomalhaut_icp search_core point_path result_path} {
        set module [module_named $unit]
        foreach {count child} [dict get $below $module] {
            puts $summary [format "  %-38s %8d" "$unit/$child" [expr {$count * [unit_cells $child]}]]
        }
    }
    close $summary
    exit 0
}

write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
