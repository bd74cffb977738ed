=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Findings R1 to R12 come from that review and S1 to
S5 from a second reading of the plan. F1 to F4 were found while writing the
specification, and A1 to A6, which change the architecture, while building
and synthesizing the RTL. L1 to L6 are faults of the layout that the flow and
the sign-off runs found. T1 and T2 come from a later reading of the model and
the testbench against the plan. Every fix is part of ``plan.rst`` and
``interface.rst``. The last column names the testbench run (``+test=``), the
sign-off check or the run record that covers the finding.

At commit 36c32d7 all twelve testbench runs pass in the four-state
simulator, and the workload run measures 37.32 lane cycles a query. The
sign-off checks named below ran in the whole sign-off run of run 4, which
``runs/`` records. With the changes of rows T1 and T2 the twelve runs pass in
the sign-off bench group, with 100 % of lines and 99.8 % of branches covered,
and the workload run measures 36.07 lane cycles a query over its two scenes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``sum_tready`` low after scan A, scan B's results finished and
       waited in the reorder buffer with every context free, so a map was
       accepted and B's results read their surfels again from the new map.
       With points streaming back to back a map waited without end, or
       landed mid-scan when the stream paused.
     - high
     - A map load waits for a drained scan boundary. The intake stops after
       the next TLAST point, and ``map_tready`` rises only when the contexts,
       the reorder buffer and the normal-equation unit are empty.
     - ``reload``, ``stalls``
   * - R2
     - The 128-bit context had no room for a reorder slot, and an overflow
       counted in the lane landed in whichever scan was open, so scan B's
       early overflow went into scan A's status.
     - medium
     - The stack becomes a 9-bit mask of depths, which frees a 6-bit slot
       and a per-query overflow flag that is counted in scan order.
     - ``overflow``
   * - R3
     - The pose and box act at the transform, the gate at entry and the
       weights at the normal-equation unit. A copy at A's TLAST weighted A's
       last queries with B's table, and a copy after A's sums transformed B's
       first points with A's pose.
     - medium
     - A configuration copy also waits for the drained scan boundary.
     - ``reload``, ``ring_ops``
   * - R4
     - ``ring_capture`` loaded core counters straight across the clocks, so
       a count moving from 0x0FF to 0x100 could read 0x1FF or 0x000.
     - medium
     - A second four-phase handshake moves the core's status into a ring-side
       copy, and a capture reads only that copy.
     - crossings check, ``ring_ops``
   * - R5
     - ASAP7's scan flip-flops have no asynchronous reset, so reset acted
       two edges late, and in those edges the ports could still complete
       transfers that the plan ruled out.
     - medium
     - Both resets are specified to act two edges after assertion and after
       release, with the clocks running, and the ports are idle while the
       synchronized reset is asserted.
     - ``core_reset``, ``ring_reset``
   * - R6
     - ``rst_n`` after sum beat 14 left a packet without TLAST that the
       consumer merged with the next. The core then had no configuration and
       only a new update would have sent one, so points stayed refused.
     - medium
     - The status word carries a scan number, and the sum consumer is reset
       with ``rst_n``. The ring offers its valid shadow again whenever the
       core reports none, and the shadow's contents survive ``ring_rst_n``.
     - ``core_reset``, ``ring_reset``
   * - R7
     - A query with two backtracks takes 41 lane slots, 17 of them split
       reads. Five lanes then asked about 2.1 split reads a cycle of two
       single-port banks, about 53 cycles a query against 48.
     - high
     - The splits of depths 0 to 4 sit in 31 registers written with the map,
       and the banks serve depths 5 to 8 only.
     - ``workload`` (``lane_cycles_per_query``), ``conflicts``
   * - R8
     - A 21-bit squarer in EXE needed about 880 ps at SS against 709 ps.
     - high
     - The gate stays below 2\ :sup:`24` mm\ :sup:`2`, so an axis difference
       of 4,096 mm or more forces the maximum distance and the squarers are
       12 bits wide with identical compares. The bucket scan's pipeline may
       be longer.
     - ``clamp``, sign-off setup at SS
   * - R9
     - With 32 reorder slots, 30 live queries at five lanes left two slots
       for results behind a slow query and for drops, and intake stopped
       with contexts idle. A 10 % drop rate alone needed 33 slots.
     - high at five lanes
     - 64 slots, and a dropped point takes a slot only when it carries
       TLAST.
     - ``workload``, ``conflicts``
   * - R10
     - Supply via stacks at every macro M4 stripe took the M6 tracks that the
       crossbar needs over the inner macro of a group. Counting one rail left
       980 to 1,090 of 1,312 tracks for about 800 nets, and with both rails
       only 649 to 870.
     - medium
     - Stacks join every fourth stripe pair, leaving 1,144 to 1,200 tracks.
       The via columns are counted in the track budget and the arrangement
       is judged at the first global route against the R90 fallback.
     - first global route's record
   * - R11
     - The macros' clock and address pins sit at one end of the pin edge.
       North groups mirrored about Y only put them at the north core edge,
       84 µm of channel from any row, and the clock wire alone gave 55 to
       72 ps of slew against 60 ps.
     - medium
     - North-west R180, south-west MY, north-east MX and south-east R0, so
       every clock and address end faces the middle band.
     - floorplan check in CI (orientation), clocks check (slew)
   * - R12
     - The south edge was counted as 57 ports instead of 56.
     - low
     - Corrected.
     - floorplan check in CI (pin sides)
   * - S1
     - A core reset during a map load let the remainder of the load become a
       valid but wrong map.
     - high
     - A map is valid only when TLAST comes exactly on beat 4,223.
       Otherwise the beats are discarded through TLAST, the map is invalid
       and map error is set in the status.
     - ``map_errors``, ``core_reset``
   * - S2
     - A second ``ring_update`` before the first copy was acknowledged
       either tore the configuration or was lost without notice.
     - high
     - An update is refused while a copy is busy, a sticky refused bit is
       set, and busy and refused are readable in ring status.
     - ``ring_ops``
   * - S3
     - A short core reset could lose the "not configured" report, so points
       stayed blocked.
     - medium
     - After a core reset the core holds its handshake outputs low for 64
       cycles and starts a status transfer only while its synchronized
       acknowledge is low.
     - ``core_reset``
   * - S4
     - When an update raced a scan's first point, the CPU could not tell
       which pose produced that scan's sums.
     - medium
     - A 4-bit configuration tag in the control byte is returned in each
       scan's status word. An update that races a first point may apply
       after that scan.
     - ``ring_ops``, ``reload``
   * - S5
     - Points dropped at the start of one scan were counted in the previous
       scan's status.
     - medium
     - The drop count goes into a four-deep FIFO at each TLAST and comes out
       when the status word is formed. The intake stalls on a TLAST while the
       FIFO is full.
     - ``empty_scans``
   * - F1
     - EXE held the 21-bit subtraction, the clamp and a whole 12-bit square
       with its final adder, about 850 ps at SS against 709 ps.
     - high
     - EXE splits the difference at bit 12, with the borrows of the upper
       4-bit pieces formed both ways in advance, and squares the low 13 bits
       as a signed number with the inverted best as one more row. It hands
       UPD three rows, and UPD folds the compare into one 3:2 level and a
       sign from four short carry chains. The bucket scan gets its own SUM,
       ADD and CMP stages and writes back once. The level loop stays at five
       cycles, and placement of commit 36c32d7 meets 709 ps.
     - ``clamp``, placement of commit 36c32d7, sign-off setup at SS
   * - F2
     - The ``reload`` run held ``sum_tready`` low from scan 0's packet until
       all of scan 2's points were sent. Map B can load only after scan 1's
       sums reach the snapshot, which needs scan 0's packet sent, and scan
       1's results fill the reorder buffer meanwhile, so the run could not
       finish.
     - medium
     - The bench releases ``sum_tready`` after map B has been offered for a
       fixed time, and checks that ``map_tready`` stayed low until scan 0's
       packet had gone. The interface and integration notes forbid a sum
       consumer that waits for points, a map or a copy.
     - ``reload``
   * - F3
     - ``ring_rst_n`` during the core's wait for a boundary cleared the
       ring's busy state while the core still meant to copy. A new update
       after the reset then reloaded the shadow under that copy, and the
       core could copy a torn configuration.
     - medium
     - The core reports "copy pending" in its status. After ``ring_rst_n``
       the ring stays busy until a status transfer that started after the
       reset shows no copy pending, so such an update is refused.
     - ``ring_reset``, with an update after the ring reset during the copy
       wait
   * - F4
     - After the first copy following a core reset, busy could clear while
       the status copy still said "not configured" from a transfer sampled
       before the copy. The ring then offered the same shadow again, which
       cost a hold at the next boundary and made the CPU's next update
       refused.
     - low
     - Busy lasts until the ring has taken two status transfers after the
       copy's acknowledge has fallen, and a new offer needs busy clear.
     - ``core_reset``, ``ring_ops``
   * - A1
     - At the first synthesis the transform, one point a cycle through nine
       multipliers, cost about 13,000 cells (12,328 and the intake's 795 in
       the unit synthesis of commit dffe092) against the plan's 5,000 for
       transform and intake, for a need of about 0.1 points a cycle.
     - medium
     - One row of ``R`` a cycle through three multipliers, so one point every
       three cycles, with the recoded row, the translation and the box bounds
       registered beside the multipliers. The transform takes 4,179 cells at
       commit 36c32d7, and ``pt_tready`` falls when points come faster.
     - ``workload`` (``lane_cycles_per_query`` 37.32 at commit 36c32d7) and
       every other bench run
   * - A2
     - The reorder buffer loaded each of its 4,736 slot flip-flops through a
       multiplexer, 14,605 cells in the unit synthesis of commit dffe092,
       whose total of kept units came to 91,166 against the plan's 72,000.
     - medium
     - One clock gate a slot, and one each for the head and result
       registers. The reorder buffer takes 10,077 cells at commit 36c32d7.
     - ``conflicts``, ``reload``, ``workload``
   * - A3
     - The reorder buffer took its re-read surfel in the cycle after the
       grant, straight from the return multiplexer. The plan's MEM budget
       leaves about 190 ps after that multiplexer, and the reorder buffer
       sits much farther from the macros than a lane's data register.
     - medium
     - The crossbar registers the word beside the macros and presents it in
       cycle ``t+2``. A match's re-read then takes three cycles, against one
       correspondence every nine.
     - ``reload``, ``conflicts``, placement of commit 36c32d7
   * - A4
     - The synchronized core reset both cleared the core and masked
       ``pt_tready``, ``map_tready`` and ``sum_tvalid``, so the reset tree's
       buffers sat on port paths with an inside share of 298 to 368 ps.
     - medium
     - The synchronizer's output masks the four stream outputs from edge 2
       after ``rst_n`` falls, and a register copy resets the core one edge
       later. ``map_tready`` comes from a register that resets low and
       rises at edge 4 after release, so a first map beat is taken at
       edge 5.
     - ``core_reset`` (access in the first cycle after release), sign-off
       port budgets
   * - A5
     - Each split bank takes one write a cycle, and the map loader has one
       write path into the crossbar, so a split beat cannot be written in
       two cycles as specified.
     - low
     - Each split beat is written one value a cycle, and ``map_tready`` is
       high at most every fourth cycle during beats 0 to 127. A load takes
       at least 4,608 cycles instead of 4,352. While the loader writes it
       holds off the grants of every arbiter.
     - ``map_errors``, ``reload``, ``core_reset``
   * - A6
     - While writing the bench cases, the reference model put the street
       scene at 68.1 lane slots a query with the map built level with the
       street, against 48. The split axis cycles with depth, so z splits
       inside a flat road and x and y splits along walls pass the push and
       pop tests almost always.
     - high
     - The CPU builds the map in a frame where no large plane is square to
       an axis and turns the solved pose back (integration notes). Turned by
       27 degrees of yaw, 35 of pitch and 20 of roll, the workload needs
       31.8 slots by the model. No change inside the block removes this, and
       a map built in a level frame misses the rate. Row T1 replaces this
       turn.
     - ``workload`` (37.32 at commit 36c32d7, map built in the turned frame)
   * - L1
     - The grid had one M9 strap pair a column every 23.3 µm, so the cell
       rails beside each split macro ran about 16 µm from one side to a
       stack. The whole sign-off run read 2.97 % of static drop on VDD and
       2.56 % on VSS against 2 %.
     - high
     - A pair halfway between each two, over the whole core. Over the surfel
       groups these stand on the macro channels and feed only the middle
       bands.
     - sign-off ir group, run 4
   * - L2
     - The SRAM stacks took 14 cuts across a 1.6 µm strap, and their M7
       pads broke the deck's 0.64 µm limit on a horizontal M7 shape
       (M7.W.2, 38 markers in the sampled windows).
     - medium
     - Four cuts across, as at the rails.
     - sign-off drc group, run 4
   * - L3
     - The SRAM stacks against an M8 strap of their own net left a 16 nm
       step on the strap (16 Min Step markers of the router's check).
     - low
     - Stacks within 0.3 µm of any M8 strap are left out.
     - router check in the final stage, run 4
   * - L4
     - A buffer that placement found standing at ``sum_tready`` was left
       free, and a later repair removed it, so a gate met the port and the
       port budget no longer held its load.
     - medium
     - A buffer found at a port is kept and sized to x4 like the added ones.
     - sign-off electrical group (port_buffers), run 4
   * - L5
     - With few registers near the outer north-east SRAM, the clock tree
       stage fed its tap from a distant leaf net, 82 ps after the registers'
       mean and over the 380 ps insertion limit.
     - medium
     - A tap still more than 10 ps off its target is measured on its eight
       best candidate feeds, and the nearest is kept.
     - clock insertion check of the clock tree and final stages, run 4
   * - L6
     - One port path, ``map_tvalid`` to the map loader's ready register,
       missed setup at SS by 6.9 ps after routing, with a hold buffer in it
       and the register's clock 50 ps before the registers' mean.
     - medium
     - A timing ECO stage on the routed database repairs setup to a 10 ps
       margin (three cells resized), and hold only where that breaks it.
     - final stage timing and the sign-off slack group, run 4
   * - T1
     - The turn of row A6 sends the street's up direction to (0.636, -0.060,
       0.770). A facade at a heading of 68.1 degrees then has its normal at
       (0.039, 0.998, 0.046), 3.4 degrees from the y axis, so y splits
       inside it pass the push and pop tests much as in a level frame. By
       the model, queries on such a facade take about 35 to 40 lane slots
       against about 30 at other headings. The workload scene has facades at
       0 and 90 degrees only and could not show this.
     - high
     - The map frame sends the street's up direction to (1, 1, 1)/sqrt(3),
       with 45 degrees of yaw, 54.74 of pitch and no roll. A facade's normal
       then stays at least 35.26 degrees from every axis at any heading (the
       worst at 0, 60 and 120 degrees and so on) and the road's normal 54.74
       degrees. The workload run gets a second scene, a plaza with a facade
       facing every 15 degrees, and the model's self-check holds the frame to
       the bound.
     - ``workload`` (36.77 on the crossing, 35.37 on the plaza, 36.07 over
       both), model self-check
   * - T2
     - Every point holds the transform for three cycles, kept or dropped. At
       four lanes a scan that drops more than 75 % of its points (68.75 % at
       five) brings kept points less often than one every ``48/LANES``
       cycles, so it misses the rate however fast its points arrive.
     - low
     - None in the block, because the transform takes a point every three
       cycles on purpose (A1). The bound is specified for the point stream,
       and the integration notes ask for far returns to be cut before the
       stream.
     - ``empty_scans`` (a scan at 75 % drops is taken one beat every three
       cycles, and its 300 drops are counted)

Other departures of the RTL and its layout from the plan need no fix:

* A context entry stores 125 bits. The node is kept as its heap position
  ``n + 1``, the state takes two bits, and a matched bit saves the retire
  port a compare with the gate. The three spare bits are not stored.
* The clock gates number 165 at four lanes. Each lane has six, for the
  registers after CTX, REQ, MEM and EXE and the bucket scan's SUM and ADD.
  The reorder buffer has 66 and the normal-equation unit 43 (its operand
  groups and each sum), and the sum output, the crossbar and the
  configuration groups have the rest.
* Synthesis of commit 36c32d7 gives 22,390 flip-flops against the plan's
  17,000, and the core is sized again by the plan's rules to 295.27 x
  195.48 µm in a 3:2 die of 299.38 x 199.58 µm.
* Every ``scan_out`` port is gated by ``scan_en`` at placement, so it stays
  low in ``func``. This makes ``scan_en`` to ``scan_out`` the one path from
  an input port to an output port without a register, and ``scan_en`` is
  constant in each mode.
