# Every flop to its scan twin, with scan_en on the scan-enable pin

set without_constraints 1
source [file dirname [info script]]/load.tcl

# DFFHQNx1 to x3 have SDFHx1 to x3 with the same D, CLK and QN, so the functional netlist keeps its
# polarity. The chains invert at every stage because SI is read from the previous flop's QN.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend unswapped "[$inst getName] $name"
        }
        continue
    }
    # The twin has two pins more, which the database's own swap refuses, so the flop is made again
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$inst findITerm $pin] $net
        }
    }
    odb::dbITerm_connect [$inst findITerm SE] $scan_enable
    incr swapped
}

# Clock gates are sequential too, and keep their own test enable
set plain {}
foreach entry $unswapped {
    if {![string match ICG* [lindex $entry 1]]} {
        lappend plain $entry
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

set report [open $stage_dir/scan_swap.rpt w]
puts $report "flops swapped to scan flops: $swapped"
close $report

write_db $::env(STAGE_OUT)
