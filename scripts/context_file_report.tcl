# Context file figures: placed area and the worst slack of each kind of port at SS, on extracted wires

foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DESIGN)
# The parasitics go in before the constraints, whose port budgets take the register nearest the mean clock
# arrival: chosen on wires without parasitics, it stood 7 ps earlier in the 1.5 GHz grade than the sign-off's
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# A port fails below this slack. SLACK_FLOOR raises it for the self-test.
set floor 0.0
if {[info exists ::env(SLACK_FLOOR)]} {
    set floor $::env(SLACK_FLOOR)
}

set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Storage and its clock gates carry the file's names after synthesis. The logic of the read, write, entry and
# retire ports is merged into the logic around them and keeps no name, so the placed area here is the
# storage's alone, and the box is the one the storage is placed in. The whole file's area comes from the
# synthesis that keeps every module (make context-file).
set storage_area 0.0
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
set storage 0
foreach inst [$block getInsts] {
    if {![string match "$::env(CORE_PATH)u_search_core.contexts.*" [$inst getName]]} {
        continue
    }
    incr storage
    set master [$inst getMaster]
    set storage_area [expr {$storage_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
}
if {$storage == 0} {
    puts $report "FAIL no context file cells found"
    close $report
    exit 1
}
puts $report [format "storage only (flip-flops and clock gates, port logic not attributed): %d cells, placed area %.1f um2, placed within %.1f x %.1f um" $storage $storage_area \
    [expr {($xmax - $xmin) / double($dbu)}] [expr {($ymax - $ymin) / double($dbu)}]]

# Worst slack of each port
proc worst {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}
set storage_cells [get_cells $::env(CORE_PATH)u_search_core.contexts.*]
set lanes [get_cells $::env(CORE_PATH)u_search_core.lane_unit*]
set retire [get_cells $::env(CORE_PATH)u_search_core.retire.*]
set failed 0
foreach {name from to} [list \
    read $storage_cells $lanes \
    write $lanes $storage_cells \
    entry [get_cells $::env(CORE_PATH)u_search_core.scheduler.*] $storage_cells \
    retire $storage_cells $retire] {
    set slack [worst $from $to]
    if {$slack eq ""} {
        puts $report "FAIL $name port: no timed path found"
        set failed 1
        continue
    }
    # Compared before rounding, so that a port a few femtoseconds short fails
    if {$slack < $floor} {
        puts $report [format "FAIL %s port worst slack %.2f ps, below %s ps" $name $slack $floor]
        set failed 1
    } else {
        puts $report [format "%s port worst slack %.2f ps" $name $slack]
    }
}
close $report
exit $failed
