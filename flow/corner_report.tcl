# Setup and hold at each corner, with the cell count and area, one line each for the run table

proc write_corner_summary {file stage} {
    set out [open $file w]
    puts $out "stage $stage"
    foreach corner {ss ff} {
        puts $out [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        # Taps and fill have no logic and are counted apart
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            incr physical
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $out [format "cells %d, area %.1f um2, taps and fill %d" $cells $area $physical]
    close $out
}
