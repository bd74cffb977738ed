=====================================================
Run 3: clock tree, detailed route and the first GDS
=====================================================

RTL of commit 36c32d7 through every stage of the flow: clock tree, global
route with repair, detailed route, fill, the final database with extracted
wires, and the GDS merge. The whole flow from placement to GDS took about
eleven minutes on eight threads.

::

    stage final
    ss setup WNS 11.2 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
    ff setup WNS 145.1 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps
    cells 88131, area 13988.5 um2, taps and fill 456634
    router violations 16

    clock     corner kind    pins    min ps   mean ps    max ps  skew ps
    clk       ss     flop   20556     268.9     284.2     299.8     27.4
    clk       ss     sram      18     278.6     288.3     300.1     17.7
    ring_clk  ss     flop    1833     220.7     224.8     229.6      7.1

The clock tree starts at the south-edge entry and hangs the SRAM clock pins
on the register tree, so the macros are clocked within 18 ps of each other
and near the flops' mean. Insertion delay is at most about 300 ps at SS
against the specification's 380.

The first sign-off timing runs on this layout found three faults, fixed in
the flow before the figures above: 15 pins of the scan-enable tree and a few
hold buffers over the slew limit (repair_design now runs after hold repair,
with scan_en freed from its case analysis); hold misses from ``scan_in``
ports into the first flop of a chain in shift mode; and 82 ports that met
logic with no buffer (each port now has a kept x4 buffer at its pin). After
them the sign-off command's slack group passed all 36 items in both modes at
SS, TT and FF, and its placement and routing groups passed.

The router's own check of the filled layout leaves 16 Min Step markers, all
on one row of M8 VSS strap ends. The sign-off routing check of the same layout
passes, and the markers are listed in ``signoff/pending`` until the straps are
redrawn. ASAP7 has no antenna rules, so no antenna repair was needed.

Not run on this layout: the whole sign-off (DRC, LVS, power and IR drop,
gate-level simulation, equivalence, crossings), which is the next run.
