=================================
fomalhaut-icp integration notes
=================================

fomalhaut-icp is delivered as one flat hard macro for the ECU's top level.
The floorplan of commit 36c32d7 gives a die of 300.56 x 201.96 µm around a
core of 296.46 x 197.64 µm, and the die follows the netlist until the RTL is
frozen. Pins sit on three edges: points and sums on the west, the map on the
north, and clocks, resets, the ring and scan on the south. The east edge has none. The block routes
signals on M1 to M7 and its supply on M8 and M9, so the top level cannot route
over it. The ports, registers and their rules are specified in
``interface.rst``.


Clocks and resets
=================

``clk`` runs at 709 ps and ``ring_clk`` at 100 MHz, asynchronous to each
other. Insertion delay inside the block is at most 380 ps at SS to every
flip-flop and SRAM clock pin, to match the trees of the lidar preprocessor and
the fabric. The port budgets below assume that match, so the top-level tree
must deliver the sources' clocks with the same delay. The Liberty views give
the block's clock latency.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside the block, so both clocks must run while either reset is held, and
each reset must stay low for at least three rising edges of its clock. The
core's stream ports go idle at the second ``clk`` edge after ``rst_n``
falls, the core state clears at the fourth, and a map beat can be taken at
the fifth edge after ``rst_n`` rises. ``interface.rst`` gives these edges for both resets. After
``rst_n`` the configuration comes back from the ring by itself only while
``ring_clk`` runs.


Traffic rules
=============

The sum consumer must be reset together with ``rst_n``. A core reset can cut
a packet short without TLAST, and a consumer that keeps running would merge
it with the next packet. The scan number in each status word restarts at 1
after ``rst_n`` and lets the CPU check that no packet was lost.

Neither the sum consumer nor the point source may wait on the other. While a
packet is unsent, the block accepts at most the points that fit its 64
reorder-buffer slots, and a map load or a configuration copy can wait for
that packet to be read.

The point source restarts its scan after ``rst_n``, because the block treats
the next point as the first of a new scan.

The DMA may offer a map at any time. The block lets the current scan finish,
drains, makes any waiting configuration copy, and then takes the map, which
lasts at least 4,608 cycles (3.3 µs). A map must be exactly 4,224 beats with
TLAST on the last one. If ``rst_n`` cuts a load, the remainder is discarded as
a short map when its TLAST arrives, and a complete map must follow before
points are accepted again.


Map frame
=========

The CPU must build the map in a frame where no large plane, such as the road
or a wall, is square to an axis, and the block reaches its rate only then.
The split axis cycles with depth, so in a map built level with the street
the z splits inside a flat road and the x and y splits along a wall pass
nearly every backtracking test. The reference model puts such a street
scene at about 68 lane slots a query against the 48 that the rate allows.
Turned from the street by 27 degrees of yaw, 35 of pitch and 20 of roll, the
same scene needs about 32, and the workload run of the bench at commit
36c32d7 measures 37.32 lane cycles a query.

The CPU therefore rotates every surfel and normal into that frame before it
builds the tree, loads the pose from the sensor into the same frame, and
turns the pose it solves back into its own frame. The box is tested in the
map frame, so its faces are square to the map frame's axes, not to the
street's.

Configuration ring
==================

The block's segment is 117 bytes of the ECU's 8-bit ring. The CPU loads a
configuration by shifting it in, pulsing ``ring_update`` and checking the
ring status with ``ring_capture``, as ``interface.rst`` describes step by
step. In short, the CPU waits until copy busy is 0 before an update, checks
update refused after it (a refused update must be shifted in again), and
waits for busy to clear before it trusts the status bytes.

Each configuration carries a 4-bit tag in its control byte, and every scan's
status word returns the tag that scan used. The CPU should give consecutive
configurations different tags, because an update that races the first point
of a scan may apply after that scan.

The copy reaches the core only at a drained scan boundary, so a configuration
sent during a scan applies from the next one. After ``ring_rst_n`` the ring no
longer holds a valid shadow, so a later core reset needs a new update, and
updates are refused until the core has reported its status, which it starts
64 cycles after ``rst_n`` is released.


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
uncertainty, at SS (0.63 V, 100 C) for setup and at SS and FF for hold.


Power
=====

The block's supply pins are its M9 straps, which the top-level grid
joins from above. Its static IR drop limit of 2 % per rail is the block's
share only. In a hierarchy the drops of the levels add, so the top-level owner
budgets the rest of the chip's allowance for the grid above the block. The
analysis takes each 256x128 SRAM at 1.2 mW and each 256x32 SRAM at 0.4 mW.


Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` high in ``shift``. Chains 0 to 13 shift on ``clk`` and
chains 14 and 15 on ``ring_clk``, both at 10 ns in ``shift``. In the
placement of commit 36c32d7 the ``clk`` chains hold 1,468 or 1,469
flip-flops and the ``ring_clk`` chains 916 and 917, so a full load takes
1,469 shifts. The scan outputs are gated by ``scan_en`` and stay low in
functional use. The functional outputs toggle during a shift, so the top
level must ignore them, and ``scan_en`` must be tied low or driven low in
functional use. Both resets must be applied before functional operation
after a shift.


Hand-off views
==============

The Makefile builds every view from the routed database. The README states
whether that database is signed off. Figures that rest on the typical-only
SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The full layout, with the SRAM macros merged in.
   * - LEF abstract
     - Outline, pins on their edges and layers, M1 to M9 obstructions, and
       the M9 supply straps.
   * - Liberty
     - One timing model for each sign-off corner (SS for setup, FF for hold),
       with the timing of every port and the clock latency.
   * - Netlist
     - The final Verilog netlist with scan chains and the SRAM wrappers.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - One constraint set for each mode, ``func`` and ``shift``.
