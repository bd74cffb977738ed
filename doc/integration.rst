=================================
fomalhaut-icp integration notes
=================================

fomalhaut-icp is delivered as one flat hard macro for the ECU's top level,
in two speed grades: the 1.41 GHz part (709 ps) and the 1.5 GHz grade
``fomalhaut_icp_1g5`` (666 ps), which a section below describes. The figures
of these notes come from release 1.1 (run 9, and run 8 for the grade) unless
they name another run. Release 1.2 added spare cells, and release 1.3 added
status bit 56 on them in metal alone. The section Releases 1.2 and 1.3 says
what each changes for the top level, and the sections Release 1.4 and
Release 1.5 what the all-layer revisions change.

The layout of run 9 has a die of 299.376 x 199.584 µm (3:2) around a core of
295.272 x 195.480 µm, which holds 724 rows and was sized for 62 % starting
utilization, as in run 6. Pins sit on three edges: points and sums on the
west, the map on the north, and clocks, resets, the ring and scan on the
south. The east edge has none. The block routes signals on M1 to M7 and its
supply on M8 and M9, so the top level cannot route over it. The ports,
registers and their rules are specified in ``interface.rst``.


Hand-off views
==============

``make`` builds every view from the routed database into ``build/handoff``,
and ``make signoff`` adds ``MANIFEST`` after the sign-off run. The manifest
gives each file's size and SHA-256, the commit the sources were built from
(the newest commit that changed a build input, with a clean tree) and the
verdict of the sign-off run. It is only written when the delivered GDS, DEF
and synthesized netlist are byte for byte the files that run read. The
README states whether that database is signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``fomalhaut_icp.gds``
     - The layout, for the chip's GDS merge. The SRAM macros are empty cells
       (see below).
   * - ``fomalhaut_icp.def``
     - The routed layout with fill, as the sign-off read it. It is for
       checks against the GDS and for tools that take the block as DEF.
   * - ``fomalhaut_icp.lef``
     - Abstract for floorplanning and routing the top level.
   * - ``fomalhaut_icp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views for the top level's timing at each corner.
   * - ``fomalhaut_icp_func_ss.sdc`` and the other five
     - The block's constraints for each mode (``func``, ``shift``) at each
       corner, for timing the block flat with its netlist and SPEF.
   * - ``fomalhaut_icp.v``
     - The layout netlist, written with the DEF from the final database.
       It has the scan chains, the clock tree and every buffer, and no taps
       or fill. This is the netlist for flat timing and gate-level
       simulation.
   * - ``fomalhaut_icp_synth.v``
     - The synthesized netlist that the sign-off read, before scan, clock
       tree and repair. It is the reference for equivalence only. The
       sign-off writes its own layout netlist from the DEF.
   * - ``fomalhaut_icp.spef``
     - Parasitics extracted from the final database, one set for every
       corner because ASAP7 has one set of rules.

SRAM macros
-----------

The kit has abstract views only for its SRAMs, so the GDS instantiates the
18 macros as empty cells. The top level must merge the layout of exactly
these cell names into the chip's GDS:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Instances
     - Use
   * - ``fakeram_256x128``
     - 16
     - Surfel banks 0 to 15, 16.72 x 84 µm each
   * - ``fakeram7_256x32``
     - 2
     - Split banks 0 and 1, 8.36 x 42 µm each

LEF abstract
------------

The abstract is a ``CLASS BLOCK`` macro of 299.376 x 199.584 µm. It
obstructs M1 to M9 and the threshold-voltage implant layers over the whole
outline, so the top level routes nothing over the block on any metal up to
M9. The block's M8 straps are inside that obstruction and are not pins.
The only supply pins are 27 ``VDD`` and 27 ``VSS`` straps on M9. Of each
net, 25 are 1.6 µm wide and run the height of the core. Every such ``VDD``
strap and 14 of the ``VSS`` straps run from y = 2.151 to 197.649 µm. The 11
``VSS`` straps over the spine (left edges from x = 88.757 to 204.822 µm) run
from y = 2.120 to 197.680 µm. Each rail repeats every 11.6065 µm, which the
1 nm grid rounds to steps of 11.606 and 11.607 µm in turn. The first
``VDD`` strap has its left edge at x = 10.112 µm and the first ``VSS`` strap
at x = 7.512 µm. The other two of each net are short and narrow. They feed
the row ends beside the split macros and run from y = 76.312 to 123.512 µm.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Strap (x, µm)
     - Row ends fed
   * - ``VSS``
     - 117.270 to 117.750
     - West of split macro 0
   * - ``VDD``
     - 133.764 to 134.080
     - East of split macro 0
   * - ``VSS``
     - 163.696 to 164.176
     - West of split macro 1
   * - ``VDD``
     - 180.150 to 180.506
     - East of split macro 1

The short straps are new in release 1.1. Release 1.0's abstract has the 25
long straps of each net only, at the same places. Because the M9
obstruction surrounds the straps, the top level reaches them only from
above, with V9 vias from its straps on the Pad layer. The short straps need
not be joined from above, since the block's M8 straps feed them. Note that
the sign-off's drop analysis feeds each rail from ideal supplies at its M9
pins, which now include the short straps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 134
     - ``pt_*`` and ``sum_*``
   * - north
     - M5
     - 131
     - ``map_*``
   * - south
     - M5
     - 56
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - east
     - 
     - 0
     - 

The top level's floorplan holds the pins where release 1.0 put them. From
release 1.1 on, both grades place each signal pin at its release 1.0 place
(``flow/pin_places.tcl``, generated from release 1.0's DEF). We compared the ``PIN`` sections of release 1.0's abstract with those of
run 9 and run 8 pin by pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Comparison with release 1.0's abstract
     - Run 9
     - Run 8
   * - Signal pins in both files
     - 321 of 321
     - 321 of 321
   * - Same direction, use, layer and rectangle
     - 321
     - 321
   * - Different
     - 0
     - 0
   * - ``VDD`` and ``VSS`` straps (release 1.0)
     - 27 and 27 (25 and 25)
     - 27 and 27 (25 and 25)

Apart from the four short straps, the abstracts of run 9 and release 1.0
are the same line for line. The DEF of both grades also has all 321 signal
pins at release 1.0's places, now marked ``FIXED`` in place of ``PLACED``.

Liberty views
-------------

Each view is written by the timer from the final database with its
parasitics, the functional constraints without the ports' driving cells, and
the clocks propagated. Every arc therefore runs through the block's clock
tree, and the clock pins carry the tree's latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables. For a sharp rising
edge at the clock pin these read as follows on run 9.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock pin
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``clk``
     - SS
     - 219.8 ps
     - 258.9 ps
   * - ``clk``
     - TT
     - 174.4 ps
     - 204.2 ps
   * - ``clk``
     - FF
     - 149.1 ps
     - 176.5 ps
   * - ``ring_clk``
     - SS
     - 157.6 ps
     - 180.1 ps
   * - ``ring_clk``
     - TT
     - 124.4 ps
     - 143.5 ps
   * - ``ring_clk``
     - FF
     - 106.9 ps
     - 125.0 ps

These latencies changed from release 1.0. Against run 6, ``clk`` at SS
moved by at most 1.3 ps, but ``clk`` at TT and FF rose by 2.7 to 5.4 ps and
``ring_clk`` rose by 1.2 to 8.4 ps at all three corners. A top level that was
balanced to release 1.0's views must therefore be timed again with these.

The views state their corner in ``nom_process``, ``nom_voltage`` and
``nom_temperature``, which are those of the kit's cell libraries, and have no
``operating_conditions`` group.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 16 26

   * - View
     - Corner
     - Process
     - Voltage
     - Temperature
     - Use
   * - ``fomalhaut_icp_ss.lib``
     - SS
     - 1
     - 0.63 V
     - 100 C
     - Setup and hold
   * - ``fomalhaut_icp_tt.lib``
     - TT
     - 1
     - 0.70 V
     - 25 C
     - Typical timing, power
   * - ``fomalhaut_icp_ff.lib``
     - FF
     - 1
     - 0.77 V
     - 0 C
     - Hold

The SRAM macros have one typical view (0.7 V, 25 C), which serves every
corner with a derate of 10 % either way. SRAM timing in all three views is
therefore an estimate.

Constraints
-----------

The project's constraints count every port budget from the mean clock
arrival at the block's registers, which they take from the sign-off
installation. The hand-off constraints need nothing outside the hand-off.
For each mode and corner they hold the same clocks, uncertainty, derates,
case analysis, exceptions, drive and load, and write each port delay as a
number. The number is the budget plus or minus the early or late arrival of
the rising clock edge at the register nearest the mean, at that corner, and
a comment in each file gives those arrivals. For example, ``pt_tdata`` gets
an input delay of 320 ps plus 272.7 ps of late arrival at SS for ``-max``
(592.714 ps in run 9's ``fomalhaut_icp_func_ss.sdc``, against 592.538 ps in
run 6's). Because the arrivals belong to one layout, the port delays change
with every layout, and the files of one release must not be mixed with the
views of another.

``make handoff-sdc-check`` times the final database once under the
project's constraints and once under each hand-off file, and compares the
worst setup and hold slack of the design and of each port group. On run 9
all six comparisons passed, and every figure agreed within 0.001 ps with
clock reconvergence pessimism removal off. With it on, the inputs agree
within 0.001 ps and the outputs read lower under the hand-off files, by up
to 14.6 ps (the setup checks of ``pt_tready`` and ``map_tready`` at SS, in
both modes), because a fixed number gets no credit for the clock path that
an output's register shares with the reference register. At TT and FF an
output is then the design's worst setup path, so the design's figure in
``func`` reads lower too (5.6 ps at TT and 6.0 ps at FF). The hand-off
files are the more pessimistic. On run 6 the largest difference was
22.6 ps (the hold check of ``pt_tready`` at SS).


Clocks
======

``clk`` runs at 709 ps in ``func`` and ``ring_clk`` at 10 ns, asynchronous to
each other. Both enter at the south edge under the spine. In ``shift`` both
run at 10 ns.

Insertion delay inside the block is at most 380 ps at SS to every flip-flop
and SRAM clock pin. The figures below are the latest arrivals with derates,
each port driven by a ``BUFx4_ASAP7_75t_R``, on the layout of run 9. They
cover all sinks of the clock, flip-flops and SRAMs together.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - Clock
     - Corner
     - Minimum
     - Mean
     - Maximum
     - Sinks
   * - ``clk``
     - SS
     - 255.5 ps
     - 272.2 ps
     - 284.5 ps
     - 20,557 flip-flops and 18 SRAMs
   * - ``clk``
     - FF
     - 168.7 ps
     - 179.2 ps
     - 190.9 ps
     - 
   * - ``ring_clk``
     - SS
     - 196.4 ps
     - 202.6 ps
     - 210.7 ps
     - 1,833 flip-flops
   * - ``ring_clk``
     - FF
     - 126.2 ps
     - 131.9 ps
     - 140.0 ps
     - 

On run 6 the means were 272.7 ps and 177.9 ps for ``clk`` and 195.7 ps and
128.6 ps for ``ring_clk``, at SS and FF. The ``clk`` mean at SS, which the
port budgets count from, moved by 0.5 ps. The ``ring_clk`` mean rose by
6.9 ps at SS.

The port budgets assume that the registers outside, in the lidar
preprocessor, the DMA, the CPU's sum consumer and the ring, see their clock
when the block's registers do. The top-level trees must therefore reach
those registers with the delay from the block's clock pin to its registers
added, which is the latency in the Liberty views. A mismatch comes off the
port budgets, one way for setup and the other for hold.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a
two-flop synchronizer in its own domain. Both clocks must run while either
reset is held, and each reset must stay low for at least three rising edges
of its clock. Edge ``k`` below is the ``k``-th rising edge of the domain's
clock after the reset input changes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Assertion
     - Release
   * - ``rst_n``
     - From edge 2 the stream ports are idle (``pt_tready``, ``map_tready``,
       ``sum_tvalid`` and ``sum_tlast`` low). The core state clears at
       edge 4.
     - The core runs from edge 4, ``map_tready`` is high from edge 4, and a
       map beat offered from the first cycle is taken at edge 5.
   * - ``ring_rst_n``
     - ``ring_out`` reads 0 from edge 3. The core keeps running.
     - The ring acts again from edge 3.

After ``rst_n`` the configuration comes back from the ring by itself only
while ``ring_clk`` runs. ``interface.rst`` gives what each reset clears and
keeps.


Port budgets
============

Every port is registered inside the block. The budgets are for the outside
path, measured from the clock at the source or sink register.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - Clock
     - Outside budget
     - Inside share
   * - ``pt_*``
     - ``clk``
     - 320 ps
     - 368 ps
   * - ``map_*``
     - ``clk``
     - 390 ps
     - 298 ps
   * - ``sum_*``
     - ``clk``
     - 355 ps
     - 333 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 5.98 ns
   * - every port in ``shift``
     - 10 ns
     - 4 ns
     - 5.98 ns

The block was timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and
each output loaded with 10 fF, with 21 ps of setup and 10 ps of hold
uncertainty, at SS for setup and at SS and FF for hold.


Power
=====

The block has one supply, ``VDD``, and ground, ``VSS``. Its grid has M1 and
M2 rails, M8 straps and the M9 straps that are its pins. The static IR drop
limit of 2 % per rail is the block's share only. In a hierarchy the drops of
the levels add, so the top-level owner budgets the rest of the chip's
allowance for the grid above the block's M9 pins.

The sign-off's drop analysis measures the block's own drop from its M9
pins at TT (0.70 V), at the power of the workload run. In run 9 that power
is 122.4 mW, of which 91.0 mW is the SRAMs' as described below and 31.4 mW
the standard cells'. The 1.5 GHz grade draws 127.7 mW (run 8), 95.4 mW of
it the SRAMs', because their views' power is almost all clock-pin energy
and grows with the clock.

Note that the analysis gives each SRAM the power of its Liberty view at the
workload's activity, about 3.94 mW for either size at 709 ps, and then adds
the specification's figure. Each 256x128 SRAM is therefore taken at 5.14 mW
and each 256x32 SRAM at 4.34 mW, not at the specification's 1.2 and 0.4 mW.
The drops below and their shares of the 2 % are judged at that higher SRAM
power, and would be lower at the specification's figures.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 15 35

   * - Rail
     - Grade
     - Drop
     - Share of 2 %
     - Worst place
   * - ``VDD``
     - 1.41 GHz (run 9)
     - 8.40 mV (1.20 %)
     - 60 %
     - Surfel bank 3, then the west band's first row at the core edge
       (8.06 mV)
   * - ``VSS``
     - 1.41 GHz (run 9)
     - 8.79 mV (1.26 %)
     - 63 %
     - Surfel banks 4 and 15, the outer macros of the south-west and
       south-east groups
   * - ``VDD``
     - 1.5 GHz (run 8)
     - 8.80 mV (1.26 %)
     - 63 %
     - Surfel bank 3, then the west band's first row at the core edge
       (8.78 mV)
   * - ``VSS``
     - 1.5 GHz (run 8)
     - 9.21 mV (1.32 %)
     - 66 %
     - Surfel banks 4 and 15

Release 1.0's worst ``VDD`` point, two clock leaf buffers at the row end east
of the east split macro (12.35 mV, 1.76 %), is fed from both sides since
the row-end straps were added.

The SRAM part of that power rests on the kit's abstract SRAM views, so these
drops are estimates.


Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` high in ``shift``. Chains 0 to 13 shift on ``clk`` and
chains 14 and 15 on ``ring_clk``, both at 10 ns, and the tester drives and
reads every port 4 ns from the clock. In the placement of run 9, as in
run 6, the ``clk`` chains hold 1,468 or 1,469 flip-flops and the
``ring_clk`` chains 916 and 917, so a full load takes 1,469 shifts. The
order of the flip-flops along each chain follows the placement and differs
between layouts (all 16 chains of run 9 end on other flip-flops than in
run 6), so scan patterns must be generated from the netlist of the
delivered layout. The scan outputs are gated by ``scan_en`` and stay low in
functional use. The functional outputs toggle during a shift, so the top
level must ignore them, and ``scan_en`` must be tied low or driven low in
functional use. Both resets must be applied before functional operation
after a shift.


Traffic rules
=============

The sum consumer must be reset together with ``rst_n``. A core reset can cut
a packet short without TLAST, and a consumer that keeps running would merge
it with the next packet. The scan number in each status word restarts at 1
after ``rst_n`` and lets the CPU check that no packet was lost.

Neither the sum consumer nor the point source may wait on the other. While a
packet is unsent, the normal-equation unit adds the next scan, and the block
stops taking points once the scan after it fills the 64 reorder-buffer slots
and the stages before them (70 kept points when all of the scan's points are
kept and come one a cycle, otherwise 64 to 70), or at a TLAST point once four
scans' drop counts wait. A map load or a configuration copy can wait for an
earlier packet to be read.

The point source restarts its scan after ``rst_n``, because the block treats
the next point as the first of a new scan.

The DMA may offer a map at any time. The block lets the current scan finish,
drains, makes any waiting configuration copy, and then takes the map, which
lasts at least 4,608 cycles (3.3 µs). A map must be exactly 4,224 beats with
TLAST on the last one. If ``rst_n`` cuts a load, the remainder is discarded as
a short map when its TLAST arrives, and a complete map must follow before
points are accepted again.


CPU duties
==========

Map frame
---------

The CPU must build the map in a frame where no large plane, such as the road
or a wall, is square to an axis, and the block reaches its rate only then.
The split axis cycles with depth, so in a map built level with the street the
z splits inside a flat road and the x and y splits along a wall pass nearly
every backtracking test. The reference model puts the workload's street
crossing at 68.1 lane slots a query in such a frame, against the 48 that the
rate allows.

The rule is that the street's up direction must land on a diagonal of the
map's axes, (1, 1, 1)/sqrt(3) or the same with any signs. A facade's normal
is square to the up direction ``u``, so it can come within asin(\|u_i\|) of
axis ``i`` and no closer. On the diagonal that is 35.26 degrees for a facade
at any heading, and the road's normal is 54.74 degrees from every axis. Any
other up direction lets some facade heading come closer to an axis. For
example, a turn of 27 degrees of yaw, 35 of pitch and 20 of roll puts up at
(0.636, -0.060, 0.770), and a facade facing 68.1 degrees from the street's x
axis then has its normal 3.4 degrees from the map's y axis.

We write the turn from the street frame to the map frame as Rz(yaw) Ry(pitch)
Rx(roll), each a right-handed rotation about the named axis in degrees, with
roll applied first. Up then lands on the third column of that matrix. Yaw 45
degrees, pitch 54.7356 degrees (acos(1/sqrt(3))) and roll 0 put it on (1, 1,
1)/sqrt(3), which is the turn the reference model and the testbench use. A
further turn about the up direction only moves which facade headings come
nearest an axis. The street frame must be level, so the up direction is the
map's own vertical and not the vehicle's.

The CPU therefore rotates every surfel and normal into that frame before it
builds the tree, loads the pose from the sensor into the same frame, and
turns the pose it solves back into its own frame. The box is tested in the
map frame, so its faces are square to the map frame's axes, not to the
street's. In that frame the workload run of the bench measures 36.77 lane
cycles a query on the street crossing and 35.37 on a plaza ringed by facades
that face every 15 degrees, 36.07 over both, against 48.

Dropped points
--------------

Every point holds the transform for three cycles, whether the box keeps it or
drops it. A scan whose points fall mostly outside the box therefore brings
kept points to the lanes more slowly than the rate needs, however fast the
preprocessor sends them. The rate of ``LANES``/48 queries a cycle holds only
while at most ``1 - 3 x LANES/48`` of a scan's points are dropped, which is
75 % at four lanes and 68.75 % at five (``interface.rst``, point stream). The
lidar preprocessor should cut returns that the box would drop, such as far
returns and the vehicle's own body, before it streams the scan. The drop
count in each scan's status word shows how close a scan came to the bound.

Configuration ring
------------------

The block's segment is 117 bytes of the ECU's 8-bit ring. The CPU loads a
configuration by shifting it in, pulsing ``ring_update`` and checking the
ring status with ``ring_capture``, as ``interface.rst`` describes step by
step. In short, the CPU waits until copy busy is 0 before an update, checks
update refused after it (a refused update must be shifted in again), and
waits for busy to clear before it trusts the status bytes. Core configured
must then be 1 and byte 116 must hold the new tag.

Each configuration carries a 4-bit tag in its control byte, and every scan's
status word returns the tag that scan used. The CPU should give consecutive
configurations different tags, because an update that races the first point
of a scan may apply after that scan.

The copy reaches the core only at a drained scan boundary, so a configuration
sent during a scan applies from the next one. After ``ring_rst_n`` the ring no
longer holds a valid shadow, so a later core reset needs a new update, and
updates are refused until the core has reported its status, which it starts
64 cycles after ``rst_n`` is released.


Releases 1.2 and 1.3
====================

Release 1.2 (runs 11 and 12) adds 49 islands of spare cells, 1,176 cells and
120 µm\ :sup:`2`, to each grade. Its RTL, synthesized netlist, ports, pins,
outline, macro places and supply grid are release 1.1's, and its LEF abstract
is release 1.1's byte for byte in both grades (SHA-256 ba60e89e…). The rest
of its layout was built again, so its GDS, DEF, layout netlist, SPEF, Liberty
views and constraints replace release 1.1's as a set.

Release 1.3 is release 1.2's layout changed on the metal and via masks only.
Every cell and every filler stays in its place, and only the nets of the
change were routed again. A top level built on release 1.2 takes release 1.3
by replacing the block's GDS, DEF, netlists, SPEF, Liberty views and
constraints, all from one grade's hand-off of one release. The LEF abstract
is the same file, so the top level's floorplan, routing and supply stay as
they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What changes for the top level in release 1.3
   * - status bit 56
     - 1 when at least one of the scan's 27 sums was clamped by saturation,
       so that the packet's sums may differ from the exact sums of their terms
       (``interface.rst``, status word). The CPU must read it before the
       solve and must not take a flagged packet's sums as exact. Bits 63:57
       stay 0.
   * - Liberty views
     - Built again from the patched layout. The arcs of ``sum_tdata[56]``
       start at the same flop as before, and every other arc comes from the
       same cells with the changed nets' new wires.
   * - synthesized netlist
     - The synthesis of the changed RTL, which the sign-off proves the layout
       equal to. It differs from the layout netlist in structure, since the
       layout keeps release 1.2's gates and adds the change on spares.
   * - layout netlist and DEF
     - The used spares keep their names (``spare_NN_FUNCTION_K``). The flag's
       two flops are ``spare_10_sdff_1`` (``clamp_seen``) and
       ``spare_10_sdff_0`` (``packet_clamped``). They sit outside the scan
       chains, so the scan patterns do not load or observe them.
   * - the other spares
     - 96 flops and 968 gates of the islands stay unused, with their inputs
       tied low, for a later metal change.


Release 1.4
===========

Release 1.4 is an all-layer revision of both grades, built from commit
c3de7fe (runs 19 and 20, ``runs/r19_release.rst``). It is not signed off,
because its leakage goal is out of reach, and every other sign-off group
passes. It keeps the block's function (status bit 56 now comes from the RTL),
ports, pin places, outline and LEF abstract: both grades' abstracts are
release 1.1's byte for byte, so the top level's floorplan, routing and
supply connection stay as they are. Every other view changes with the new
layout, as a set: the GDS, DEF, netlists, SPEF, constraints and the Liberty
views.

Nothing changes at the pins. What the top level must take in is timing and
power:

* The clock tree now has 232 clock gates, and the clock pins' latencies
  change. The table gives ``min_clock_tree_path`` and
  ``max_clock_tree_path`` for a sharp rising edge, as above for run 9. A top
  level that was balanced to release 1.3's views must be timed again with
  these.
* The port delays of the hand-off constraints come from the new mean clock
  arrivals, and the arcs of the Liberty views from the new layout.
* The block's power at the workload falls to 115.0 mW in the 1.41 GHz part
  and 121.8 mW in the grade, against 122.3 and 127.7 mW in release 1.3. All
  of the saving is in the standard cells (23.97 and 26.38 mW against 31.32
  and 32.23 mW). The SRAMs take 91.0 and 95.4 mW as before, and the block's
  leakage at TT is 2.48 and 2.50 mW, 2.32 mW of it the SRAM views'.
* The worst static drop inside the block is 1.20 % on VDD and 1.26 % on VSS
  in the part, and 1.26 % and 1.32 % in the grade.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock pin
     - Corner
     - Part, min
     - Part, max
     - Grade, min
     - Grade, max
   * - ``clk``
     - SS
     - 220.1 ps
     - 273.1 ps
     - 232.4 ps
     - 270.4 ps
   * - ``clk``
     - TT
     - 175.1 ps
     - 215.3 ps
     - 182.6 ps
     - 210.1 ps
   * - ``clk``
     - FF
     - 148.4 ps
     - 185.2 ps
     - 155.4 ps
     - 177.8 ps
   * - ``ring_clk``
     - SS
     - 159.7 ps
     - 178.8 ps
     - 160.8 ps
     - 178.9 ps
   * - ``ring_clk``
     - TT
     - 126.6 ps
     - 142.1 ps
     - 127.9 ps
     - 141.6 ps
   * - ``ring_clk``
     - FF
     - 109.0 ps
     - 123.2 ps
     - 110.6 ps
     - 122.1 ps

Each view is written in a session of its own with one corner loaded, and
the file names are those of release 1.3. The manifests of runs 19 and 20
give each file's SHA-256.

Release 1.5
===========

Release 1.5 is an all-layer revision of both grades with release 1.4's RTL
(runs 21 and 22, ``runs/r21_release.rst``). Its clock tree is built from LVT
buffers with an SLVT trunk, and both grades are signed off. The ports,
pin places, outline and LEF abstract stay release 1.1's (both abstracts are
that file byte for byte), so the top level's floorplan, routing and supply
connection stay as they are. The other views change with the new layout, as
a set.

Nothing changes at the pins. What the top level must take in is timing and
power:

* The clock pins' latencies change with the new tree: at SS the part's
  ``clk`` grows by 15 to 27 ps and its ``ring_clk`` by 30 to 33 ps, while the
  grade's, with its deeper SLVT trunk, move by 7.1 ps at most. The table
  gives ``min_clock_tree_path`` and ``max_clock_tree_path`` for a sharp
  rising edge, as for release 1.4. A top
  level balanced to release 1.4's views must be timed again with these.
* The port delays of the hand-off constraints come from the new mean clock
  arrivals, and the Liberty views' arcs from the new layout.
* The block's power at the workload is 115.6 mW in the part and 121.3 mW in
  the grade, against 115.0 and 121.8 mW in release 1.4. The standard cells
  take 24.57 and 25.90 mW, and the block's leakage at TT falls to 2.39 and
  2.40 mW, 2.32 mW of it the SRAM views'.
* The worst static drop inside the block is 1.20 % on VDD and 1.26 % on VSS
  in the part, and 1.26 % and 1.32 % in the grade.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock pin
     - Corner
     - Part, min
     - Part, max
     - Grade, min
     - Grade, max
   * - ``clk``
     - SS
     - 246.6 ps
     - 288.3 ps
     - 227.3 ps
     - 273.9 ps
   * - ``clk``
     - TT
     - 189.0 ps
     - 220.4 ps
     - 178.7 ps
     - 214.0 ps
   * - ``clk``
     - FF
     - 156.8 ps
     - 183.3 ps
     - 151.4 ps
     - 182.2 ps
   * - ``ring_clk``
     - SS
     - 189.3 ps
     - 211.6 ps
     - 167.4 ps
     - 186.0 ps
   * - ``ring_clk``
     - TT
     - 149.5 ps
     - 165.9 ps
     - 131.1 ps
     - 147.3 ps
   * - ``ring_clk``
     - FF
     - 125.5 ps
     - 140.8 ps
     - 111.3 ps
     - 126.9 ps

Each view is written in a session of its own with one corner loaded, and
the file names are those of release 1.4. The manifests of runs 21 and 22
give each file's SHA-256.

Speed grade fomalhaut_icp_1g5
=============================

The 1.5 GHz grade runs ``clk`` at 666 ps (1.5015 GHz) in ``func`` and is a
drop-in replacement for the 1.41 GHz part. It is the same block under the
same cell name, ``fomalhaut_icp``, with the same ports, pin places, outline,
18 macro places and supply grid, and it is laid out from the same
synthesized netlist (``fomalhaut_icp_synth.v`` of run 8 and run 9 are equal
byte for byte). Its layout is run 8. The top level's floorplan, routing and
supply connection therefore stay as they are for either grade.

The LEF abstract of run 8 is byte for byte that of run 9. We compared the
two files with ``cmp``, which found no difference, and both have this
SHA-256::

    ba60e89e52b305d68e950e2b056111901292e7a40bd869fa614ded859ab55adb  fomalhaut_icp.lef

``make abstract-compare`` builds both grades' abstracts and fails unless
they are equal. ``make grade-1g5`` builds the grade from the same scripts,
runs the grade's sign-off and writes its hand-off into
``build/1g5/handoff``, with the same file names as the 1.41 GHz part's and
a separate ``MANIFEST``. Because the names and the cell are the same, a
top-level build must take all its files from one grade's hand-off.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - In the grade
   * - ``fomalhaut_icp.lef``, ``fomalhaut_icp_synth.v``
     - The same files as the 1.41 GHz part's.
   * - ``fomalhaut_icp.v``, ``.gds``, ``.def``, ``.spef``
     - A different layout of the same netlist (run 8), with different
       buffers, clock tree, scan order, routing and parasitics.
   * - ``fomalhaut_icp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Written the same way from run 8's database with ``clk`` at 666 ps.
       The clock tree latency differs slightly (see below).
   * - ``fomalhaut_icp_func_ss.sdc``, ``_tt``, ``_ff``
     - ``clk`` at 666 ps, and the bounds on the clock crossings and on both
       resets at 666 ps. The port delays are numbers from the grade's
       mean clock arrival. Everything else is as in the 1.41 GHz part's files.
   * - ``fomalhaut_icp_shift_ss.sdc``, ``_tt``, ``_ff``
     - Both clocks at 10 ns and the 4 ns budgets, as released. Only the
       port delays differ, because they come from the grade's arrivals.

The clock tree latency in the grade's Liberty views reads as follows for a
sharp rising edge, next to run 9's.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 18

   * - Clock pin
     - Corner
     - Run 9 minimum
     - Run 9 maximum
     - Run 8 minimum
     - Run 8 maximum
   * - ``clk``
     - SS
     - 219.8 ps
     - 258.9 ps
     - 222.3 ps
     - 257.2 ps
   * - ``clk``
     - TT
     - 174.4 ps
     - 204.2 ps
     - 175.3 ps
     - 205.8 ps
   * - ``clk``
     - FF
     - 149.1 ps
     - 176.5 ps
     - 150.3 ps
     - 179.2 ps
   * - ``ring_clk``
     - SS
     - 157.6 ps
     - 180.1 ps
     - 156.4 ps
     - 174.7 ps
   * - ``ring_clk``
     - TT
     - 124.4 ps
     - 143.5 ps
     - 123.6 ps
     - 139.2 ps
   * - ``ring_clk``
     - FF
     - 106.9 ps
     - 125.0 ps
     - 106.0 ps
     - 121.3 ps

The ``clk`` latency of run 8 lies within 2.7 ps of run 9's at every corner,
and the ``ring_clk`` latency within 5.4 ps. In the clock insertion report of
run 8 the latest ``clk`` arrival with derates is 286.2 ps at SS and
195.0 ps at FF, and the registers' mean at SS is 272.5 ps, against 272.2 ps
on run 9.

The grade's constraints keep the outside budgets in picoseconds (320, 390
and 355 ps, and 4 ns on the ring), so the logic outside the block has the
same budgets as for the 1.41 GHz part. For example, ``pt_tdata`` gets an
input delay of 320 ps plus 273.1 ps of late arrival at SS for ``-max``
(593.148 ps in run 8's ``fomalhaut_icp_func_ss.sdc``, against 592.714 ps
on run 9). On run 8 ``make GRADE=1g5 handoff-sdc-check`` passed all six
comparisons, and all figures agreed within 0.001 ps with pessimism removal
off. With it on, the inputs agree within 0.001 ps and the outputs read
lower under the hand-off files, by up to 18.1 ps (the hold check of
``map_tready`` at TT, in both modes). At TT an output is then the
design's worst setup path, so the design's figure in ``func`` reads 4.3 ps
lower too.

The grade's power at the workload is higher than the 1.41 GHz part's,
because the same work runs at a higher clock rate: 127.7 mW against
122.4 mW in the sign-off runs (run 8 and run 9). Its drop is 1.26 % on
``VDD`` and 1.32 % on ``VSS`` (Power, above).

For the grade the top level must:

* take the grade's GDS for the chip's GDS merge, with the same 18 SRAM cells
  as above
* time its ``clk`` domain at 666 ps with the grade's Liberty views, or flat
  with the grade's netlist, SPEF and constraints
* check the balance of its clock trees against the grade's latency, which
  differs from run 9's by the few picoseconds above
* simulate at gate level and generate scan patterns from the grade's
  netlist

Nothing else changes for the top level.


Five-lane derivative fomalhaut_icp_l5
=====================================

The derivative is a block of its own for ECUs that need 5/48 queries a cycle.
Its top module is ``fomalhaut_icp_l5``, so a top level that links the
four-lane netlist in its place fails to elaborate. Its ports, names, widths,
clocks, resets, modes, port budgets and traffic rules are the part's, and so
are the CPU's duties, except that a scan with more than 68.75 % of its
points outside the box misses 5/48, against 75 % for 4/48, because the
transform still takes three cycles a point.

The outline is 302.940 x 201.960 µm (61,181.8 µm\ :sup:`2`), against the
part's 299.376 x 199.584 µm, so its LEF abstract is new and the top level's
floorplan needs a larger slot. The pins keep the part's edges and order,
each moved along its edge in proportion to the edge's length onto the
nearest track. Like the part's, the abstract obstructs M1 to M9 over the
whole outline and exposes only its M9 straps as supply pins. The views are
named ``fomalhaut_icp_l5*`` and are built by ``make DERIVATIVE=l5 handoff``
into ``build/l5/handoff``. Release 1.6 is the derivative's first release
(run 26), and ``runs/r26_handoff_manifest.txt`` gives each view's SHA-256.

What differs from the part for the top level:

* the outline, the LEF abstract and the pins' places, as above
* the clock latencies below, which come from a deeper tree with eight SLVT
  levels and the clock gates moved to their registers
* the power at the workload: 115.85 mW, of which the 18 SRAMs take 91.01 mW
  with the specification's figures and the standard cells 24.83 mW, with
  0.132 mW of standard-cell leakage (run 26, against the part's 24.57 and
  0.075 mW in run 21); the worst static drop is 1.26 % on VSS
* a scan with more than 68.75 % of its points outside the box misses 5/48

The clock pins' latencies in the views of run 26, for a sharp rising edge,
are these:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock pin
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``clk``
     - SS
     - 233.3 ps
     - 288.3 ps
   * - ``clk``
     - TT
     - 183.3 ps
     - 225.2 ps
   * - ``clk``
     - FF
     - 156.7 ps
     - 192.5 ps
   * - ``ring_clk``
     - SS
     - 164.9 ps
     - 183.6 ps
   * - ``ring_clk``
     - TT
     - 131.8 ps
     - 146.0 ps
   * - ``ring_clk``
     - FF
     - 114.3 ps
     - 126.9 ps

Reading the views back
======================

``make readback`` (and ``make DERIVATIVE=l5 readback``) reads the LEF
abstract and the Liberty view of SS and of FF, one corner a session, into a
small top level that wires every block pin to a top port of its own name.
The top takes the block's functional constraints, with the port budgets
moved from the block's registers to the outside registers by the views'
clock-tree paths. Each port group's worst setup and hold slack is compared
with the block's own timing of the same group on its routed database, and
must agree within 10 ps. ``make readback-selftest`` shows that a view with
``map_tready``'s clock-to-output 30 ps slower fails.

A top level that uses the views should note three things, which the first
read-back found:

* The views' min and max clock-tree paths are not the arrival at the
  registers' mean, from which the port budgets count. The mean arrivals are
  in the hand-off constraints' comments. For the derivative's ``clk`` the
  late value lies about 8 ps above it, which makes the top pessimistic.
* The views' delay arcs carry no derate, while their setup and hold checks
  do. The top level must apply its own derates to the block instance, as to
  any other cell.
* Up to release 1.5, the setup arcs of ``rst_n`` and ``ring_rst_n`` counted
  the synchronizer's clock latency, so a top that kept the block's reset
  bound, which ignores clock latency, read 136 to 214 ps of slack that the
  block does not have. From release 1.6 on those arcs are moved by that
  latency. The part's release 1.5 views keep the old arcs.

Not checked
===========

* The sign-off DRC runs its deck on a sample of the die's windows, drawn by
  seed, so the other windows are not checked. It also leaves out the
  markers of the rules that stock blocks break too.
* DRC and LVS see the SRAM macros only as their LEF pins, and ASAP7 has no
  LVS deck, so the GDS's metal was traced to the cells' pins and no device
  was extracted.
* SRAM timing rests on the typical view only. The SRAM powers in the drop
  analysis are the Liberty views' figures with the specification's added,
  not powers measured on the macros.
* The Liberty views were not compared with flat timing of the block. They
  were read back into a small top level (section Reading the views back),
  at SS and FF and in the functional mode only, with no wire outside the
  block, and the LEF abstract was read for its pins alone. The timing-model writer leaves out the path exceptions that name
  ``-to`` points. These are the bounds on the block's own clock crossings,
  which run between registers inside the block and have no arc in the
  views, and the hold waivers on the same paths.
* The hand-off constraints of both grades were compared with the project's
  own on the flow's extraction, not on the sign-off's own.
* The figures of run 9 and run 8 in these notes come from the flow's
  reports, the project's checks and the hand-off files, except the power and
  the drop, which come from the sign-off runs.
* The grade's Liberty views and LEF abstract were not read back into a
  top-level flow, and its views were not compared with flat timing of run 8.
* The two grades were compared at the pins in the LEF abstract and in the
  DEF only. Their GDS files were not compared at the pins.
* The released views of releases 1.0 to 1.5 were not read back. The part's
  views were read back as its sources at release 1.6 build them, with the
  layout of run 21.
* The CPU duties above are not checked by anything in the block. The map
  frame and the drop bound rest on the reference model and the bench's
  scenes.
