# Slow and fast views and the previous checkpoint, read by the stages from the clock tree on

# Setup is timed at SS and hold at SS and FF. The SRAMs have one typical view, which serves both corners.
define_corners ss ff
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIB_FILES_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)

# Port budgets count from the registers' mean clock arrival, so the constraints see the built tree.
# The clock tree stage reads them with ideal clocks first and again once the tree stands.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# Repair's OAI31xp67 left the router M2 end-of-line faults at its pins beside a scan flop in three of
# seven layouts, with no other cell involved, and synthesis never picks it
set_dont_use [get_lib_cells */OAI31xp67_*]

# Scan inputs for hold repair
# The functional constraints hold the scan inputs at 0, so their paths into the first flop of each chain,
# which only the shift mode times, would get no hold repair. They are freed here and given the shift mode's
# earliest arrival, 0 ps from the mean clock arrival of the chain's clock (chains 14 and 15 on ring_clk).
# The clock tree stage calls this again after it reads the constraints once more.
proc free_scan_inputs {} {
    for {set index 0} {$index < 16} {incr index} {
        set port [get_ports "scan_in\[$index\]"]
        unset_case_analysis $port
        set_input_delay {*}[at_mean_arrival [expr {$index < 14 ? "clk" : "ring_clk"}]] -min 0 $port
    }
}
free_scan_inputs

# Wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock figure is 51 ohm/um, but the tree is routed on M4 and above, so we take M5's 19 ohm/um
set_wire_rc -clock -layer M5

set stage_dir [file dirname $::env(STAGE_OUT)]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
