=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Findings R1 to R12 come from that review and S1 to
S5 from a second reading of the plan. F1 to F4 were found while writing the
specification, and A1 to A6, which change the architecture, while building
and synthesizing the RTL. L1 to L10 are faults of the layout that the flow and
the sign-off runs found. T1 and T2 come from a later reading of the model and
the testbench against the plan. Every fix is part of ``plan.rst`` and
``interface.rst``. G1 to G9 come from a reading of the 1.5 GHz grade's
budgets at 666 ps before its closure work, with the released layout of run 6
timed at that period, and their fixes are asked of that closure. P1 to P10
(spare cells and the metal-only patch) and C1 to C9 (the clamp flag, status
bit 56) come from a reading of the requirements, the plan's sections on spare
cells and the clamp flag and the interface's bit 56, done apart from their
design, with a directed testbench of the normal-equation unit and the sum
output, a SAT proof of the patch's gates against the RTL's next state, and a
trial patch routed and timed on each grade's release 1.2 layout. The last
column names the testbench run (``+test=``), the sign-off check or the run
record that covers the finding. W1 to W7 come from a reading of the
requirements, the plan's power section and the interface, done apart from the
design of release 1.4's power changes, with directed testbenches that compare
the gated units with their release 1.3 copies and a reading of the clock tree
and leakage recovery stages on the layout run of that release. V1 to V9 come
from a reading of the requirements and the plan's clocking and power sections,
done apart from the design of release 1.5's clock tree, with static timing
runs at one corner each on the routed layouts of release 1.4 (both grades) and
of the first release 1.5 builds, E1 for the part and G1 for the grade. D1 to
D8 come from a reading of the requirements, the plan and its section on the
five-lane derivative, done apart from the derivative's design, with the
bench's runs at five lanes under a probe that reads the design's arbiters,
contexts and reorder buffer (``make rate-probe``), a directed run of busy
resets, and the reports of the derivative's first full pass (run 23). K1 to K5
come from a reading of the first pass's record, the plan's section on the
derivative, its pictures and the open items, which ran no flow. They are
closed by the runs and tests that the last column names, on the derivative's
release run (run 26) where a layout figure is quoted.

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
       low for the three cycles after each of beats 0 to 127. A load takes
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
   * - G1
     - The SRAM views give 218 ps from clock to output at every slew and load
       in their tables, 239.8 ps with the 10 % derate, and 50 ps of setup and
       hold that the derate does not scale. In REQ a lane's ``request``,
       ``issue_node`` and ``issue_lookup`` registers reach the address pins
       through the arbiter's grant and the crossbar's address multiplexer,
       which also takes the reorder buffer's re-reads and the map loader's
       writes. After 21 ps of uncertainty, the setup and 21.3 ps of clock (the
       launching register late against the macro early, less the common path)
       573.7 ps remain, and the worst path (lane 2 to split bank 0) takes
       541.7 ps, so +31.9 ps. In MEM the word passes the return multiplexer
       into the lane's ``execute_data`` or the reorder buffer's ``rob_word``.
       After the uncertainty, 25.5 ps of register setup, the access and
       31.6 ps of clock, 348.1 ps remain for multiplexer and wire, and bank 0
       to lane 0 takes 317.9 ps (+30.2 ps). Bank 9 to ``rob_word`` keeps
       +26.4 ps. The taps sit 2.0 to 15.9 ps after the registers' mean in run
       6's insertion report, the east groups latest. The other figures come
       from the released layout of run 6, timed at 666 ps at SS with its
       extracted wires.
     - low
     - None. Both sides meet 666 ps by at least 26 ps, and the read side is
       the tighter one, so the closure keeps the SRAM taps at their targets
       and delays none. The plan's MEM estimate of about 220 ps for the return
       multiplexer and wire is low, since the placed paths take 311 to 318 ps.
       The figures rest on the typical SRAM view and are estimates.
     - sign-off slack group (``r08_grade_1g5.rst``),
       ``make GRADE=1g5 worst-endpoints``
   * - G2
     - The level loop cannot take another cycle, and at 666 ps its EXE stage
       misses on the released layout. The path from ``execute_operand`` to the
       squarers' ``square_*_sum`` registers misses by 7.4 ps in lane 0 and
       6.8 ps in lane 2 (five endpoints) and passes by 2.0 and 4.2 ps in lanes
       1 and 3. The stages around it keep +29.6 ps (MEM into the execute
       registers) and +31.2 ps (UPD into the context file's write port). In
       REQ the grant of one lane's request reaches another lane's issue clock
       gate with +13.9 ps.
     - medium
     - Useful skew of 10 to 15 ps on the square registers of the failing lanes
       (about 300 flip-flops each), or sizing in the squarers' compressor,
       with the write port kept at +15 ps or more. No RTL change is needed.
       The square registers keep 11.5 ps of hold at FF, so a 15 ps delay needs
       hold repair on them (G6).
     - sign-off slack group (``r08_grade_1g5.rst``),
       ``make GRADE=1g5 worst-endpoints``
   * - G3
     - The map budget leaves 255 ps inside at 666 ps. An input delay counts
       from the late clock of the register nearest the mean, and the capturing
       register's early clock gets no credit for the common part of the two
       clock paths, so about 35 ps of derate comes off an input path at SS,
       besides the register's place in the tree. ``map_tlast`` to
       ``port_count[7]`` has 255 ps less 41.6 ps of clock (6 ps of it
       ``port_count`` before the mean) and 30.4 ps of setup, 183.0 ps for a
       path of 192.3 ps, so -9.2 ps (+33.8 ps at 709 ps), and ``map_tvalid``
       misses by 4.2 ps. Five ``map_tdata`` bits miss ``beat_data`` by 0.6 to
       7.1 ps. Four of them pass one or two hold buffers worth 31 to 72 ps at
       SS, while their hold slack at FF is 36.7 to 39.6 ps. Of the 128 data
       inputs 60 carry two hold buffers and 35 one. In all, 14 endpoints of
       the map loader miss. Timed on the released layout of run 6 at SS and
       FF.
     - high
     - Hold at the map inputs is repaired again on the grade's final tree, and
       hold buffers are removed where the FF hold stays above the flow's 5 ps
       margin (removing every hold buffer on the failing bits leaves about
       10 ps or more). ``port_count`` and ``beat_data`` are placed under the
       north pins, and their clocks may come up to 10 ps later, since the
       stage after ``port_count`` keeps +34.6 ps and the one after
       ``beat_data`` +190.9 ps. ``ready`` keeps its clock, because ``ready``
       to ``map_tready`` keeps only +22.3 ps.
     - sign-off slack and clocks groups (``r08_grade_1g5.rst``),
       ``make GRADE=1g5 handoff-sdc-check``,
       ``make GRADE=1g5 worst-endpoints``
   * - G4
     - The other port paths pass at 666 ps on the released layout, two of them
       narrowly. ``sum_tready`` drives the snapshot clock gate's enable
       through three cells, and the gate's clock pin sits high in the tree
       (138.4 ps early at SS against the reference register's 271.4 ps late).
       Of the 290 ps inside share, 133 ps go to that clock difference and
       33.4 ps to the gate's setup, and the path keeps +8.5 ps (+51.5 ps at
       709 ps). ``map_tready`` keeps +15.3 ps from the core reset's ``stage2``
       through seven cells, ``sum_tdata`` +20.8 ps, and the point stream
       +58.1 ps in and +33.0 ps out.
     - medium
     - No fix is needed now, but the closure must not lengthen these paths.
       The snapshot gate's clock must arrive no earlier than in run 6, and
       repair keeps the gate's enable within its three cells of the port
       buffer. A skew step that moves the reference register moves every port
       figure with it.
     - sign-off slack group (``r08_grade_1g5.rst``),
       ``make GRADE=1g5 handoff-sdc-check``
   * - G5
     - The context file's ports keep 43 ps less at 666 ps, timed with the
       context file report on the released layout of run 6. Read is at
       +28.1 ps, write at +31.2 ps and entry at +59.0 ps, but retire is at
       -0.03 ps (``slot[9].word[123]`` to ``retire.last_choice[13]``, 15
       cells). The report rounds a slack to 0.1 ps before it compares it with
       0, so it prints -0.0 ps and passes this port.
     - medium
     - The retire path is repaired with the other misses (three retire
       endpoints keep under 10 ps). The report compares the unrounded slack,
       so that a port just below 0 fails.
     - ``make GRADE=1g5 context-file``, sign-off slack group
       (``r08_grade_1g5.rst``)
   * - G6
     - The released layout timed at 666 ps keeps +6.3 ps of hold at FF with
       the flow's extraction, as at 709 ps (the sign-off read +6.2 ps), and
       its ten worst hold paths are scan steps into ``SI`` pins. Repair for
       666 ps can change this in two ways. The FF clock tree is 0.65 of the SS
       one (186.1 against 287.2 ps), so a register delayed by 15 ps at SS
       loses about 10 ps of hold at FF, more than the scan steps keep. A hold
       buffer costs about 2.5 times its FF delay at SS (an
       ``HB1xp67_ASAP7_75t_R`` on the map inputs gives 13 ps at FF and 30 to
       40 ps at SS), so a hold fix on a data pin with less than about 35 ps of
       setup slack can break setup. The SRAM inputs need 50 ps of hold, and
       the worst of them keeps +19.0 ps at FF.
     - medium
     - Hold is repaired at SS and FF after the last change to the clock tree,
       with the flow's margin of 5 ps at global route and none in the ECO,
       which covers the 0.1 to 2.5 ps by which sign-off has read hold below
       the flow. Buffers go on the ``SI`` pins of scan steps first, where they
       cost no functional setup, and on a data pin only where its setup slack
       at SS is at least three times the fix. Registers moved by useful skew
       get their hold repaired in the same step.
     - sign-off slack group, hold at SS and FF (``r08_grade_1g5.rst``),
       ``make GRADE=1g5 worst-endpoints``
   * - G7
     - The latest sink of run 6 is surfel bank 10's clock pin at 287.2 ps at
       SS, so 92.8 ps of late arrival remain under 380 ps, about 88 ps of
       added buffer delay at the 5 % late derate. The stages around the
       failing classes allow much less. The normal-equation products miss by
       17.6 ps with +23.6 ps after them (product to sum) and +52.7 ps before
       (``token`` to the operands). The transform misses by 9.2 ps (``point``
       to ``rows``) and 10.5 ps (``rows`` to ``total``), with +77.3 ps before
       ``point`` and +28.8 ps after ``total``. A later SRAM tap costs the read
       side (+26.4 ps, G1). Delaying a capture register is bounded by the
       stage after it, 23.6 to 34.6 ps for the failing classes, and even that
       much would put the latest sink near 324 ps.
     - medium
     - The insertion limit is not the bound. Skew is spread over each chain
       rather than put on the capture registers alone. For the products,
       operands about 20 ps earlier and products 7 ps later leave +32.7, +9.4
       and +16.6 ps on the three stages. Registers on port paths stay within
       the sign-off's distance from the mean, and every skew step is followed
       by hold repair (G6).
     - ``make GRADE=1g5 clock-insertion``, sign-off slack and clocks groups
       (``r08_grade_1g5.rst``)
   * - G8
     - The top level's clock tree is built for the released part's latency
       (``clk`` 220.0 to 260.2 ps at SS in its Liberty view, and the
       registers' mean at 272.7 ps late), and the grade takes the same place.
       A grade whose mean arrival moves shifts the outside registers' clock
       against its own by as much, which comes off the input budgets one way
       and the output budgets the other. The sign-off cannot see this, since
       its budgets follow the grade's own mean. Delaying the 1,500 registers
       of the normal-equation products and sums by 20 ps moves the mean by
       about 1.5 ps.
     - low
     - The grade's run record compares its clock latency at SS, TT and FF with
       run 6, and the closure keeps the mean within a few picoseconds of it.
       Any difference goes into the grade's integration notes, so that the top
       level budgets it.
     - ``make GRADE=1g5 clock-insertion``, the grade's Liberty views
       (``r08_grade_1g5.rst``)
   * - G9
     - The drop analysis takes each SRAM at its view's power at the workload
       plus the specification's figure. The view's power is almost all clock
       pin energy (1.345 pJ an edge), so it grows with the clock, from 3.94 mW
       to 4.17 mW, while the 1.2 and 0.4 mW stay. We solved the drop again on
       the sign-off's export of the run 6 layout, with the run 6 instance
       powers, internal and switching power scaled by 709/666 and leakage and
       the specification's figures kept. This gives 127.2 mW (95.4 mW of it
       the SRAMs', 5.37 mW a surfel macro and 4.57 mW a split macro), and a
       drop of 13.15 mV (1.88 %) on VDD and 9.21 mV (1.32 %) on VSS. The same
       solve at the run 6 powers repeats 12.35 and 8.79 mV. The worst VDD
       point is still the clock leaf buffer beside the east split macro,
       0.85 mV under the limit.
     - medium
     - The grade's placement and its skew buffers must not add current in the
       row segments that end at the split macros' keep-outs, which are fed
       from one side only, or the grid must feed them from both ends. On an
       earlier grid of run 4 a placement change put a clock buffer at 2.21 %
       where the layout before had read 1.15 %, so a margin of 6 % cannot be
       taken for granted on a new placement. The figure is an estimate on the
       typical SRAM view.
     - sign-off ir and power groups (``r08_grade_1g5.rst``)

   * - P1
     - The first trial patch on the 1.5 GHz grade missed setup by 76.8 ps at
       SS on ``sum_tdata[56]``, which had +151.0 ps before: an AO21x1 at an
       island 64 µm from its flop, after the late sign term. With the AO21
       beside the flop it still missed by 8.9 ps.
     - high
     - Bit 56 is a NAND2 of the complement of the old term, taken at the
       input of the inverter that drives bits 56 to 63 west, and an OR2 of
       ``final_beat_n`` and ``packet_clamped_n``, with a spare BUFx4f beside
       them driving the run, and a second spare buffer drives
       ``final_beat_n`` from its small inverter. The trial then gave
       +82.9 ps (grade) and +172.3 ps (1.41 GHz part) at that pin. An OAI21
       in place of the NAND2 and OR2 left three end-of-line faults between
       its adjacent pins on the 1.41 GHz part.
     - patch timing reports of the release 1.3 runs, sign-off slack group
   * - P2
     - Taps on weak gates and gates far from their loads cost existing paths
       up to 119 ps on the 1.41 GHz trial, and one of them (through the
       lane 2 select's NOR4) missed by 20.8 ps when that layout was timed at
       666 ps. The patch stage chose each spare by itself, without regard to
       the tapped driver's strength.
     - medium
     - The flag's gates stand by ``-near`` at the lanes' selects, which are
       AND2x2, OR2x2 and XNOR2x2 nets already long and loaded, and the
       packet flag's gate and flop beside the beat clamp's XOR. The patch's
       timing report gives the slack before and after for each tapped net and
       for the other sinks of each clock leaf that a used flop joins.
     - ``patch_ss_before.rpt``, ``patch_ss.rpt`` and their FF pair in each
       release 1.3 run record
   * - P3
     - The plan gave the flag as two flops and eight gates of one island
       pair. The trial used ten gates from five islands.
     - low
     - The plan gives the final count, two flops and twelve gates, most of
       them from the island beside the lanes' selects.
     - ``patch.rpt`` of each release 1.3 run
   * - P4
     - 438 logic cells (0.6 %) of the placed 1.41 GHz part lie up to 32.9 µm
       from an island, beyond the 27 µm the plan and the spare stage's comment
       gave, and 27 µm of M2 is 1.25 kΩ and 5.0 fF, not 0.9 kΩ and 4.7 fF.
     - low
     - The plan gives the measured reach and the platform's figures. The
       spare stage's comment keeps the old figures, since the release 1.2
       scripts are frozen under the ECO.
     - reading of the spare stage's DEF
   * - P5
     - The sum output's island stands at the middle of all its registers,
       the snapshot, 55 to 110 µm from the output register and the status
       beat.
     - low
     - None in release 1.2, whose spares are frozen. The plan says where a
       unit's island stands. The flag did not need that island.
     - ``spares.rpt``
   * - P6
     - The floorplan and scan check failed on the spare stage's and the final
       DEF, with 98 scan flops on no chain, and ran only on the placed DEF.
     - medium
     - Spare flops with scan data and enable on their island's tie are
       counted apart, those clocked by a patch by name, and the check also
       reads the final DEF. It fails on a spare flop taken off its tie
       (``make floorplan-check-spare-selftest``).
     - ``make floorplan-check`` in CI and in each sign-off target
   * - P7
     - Spare area against the 62 % start: 120.0 µm², 0.91 % of the standard
       cells, utilization 63.09 to 63.30 % at placement, outline and
       abstract unchanged.
     - none
     - None needed.
     - ``spares.rpt``, ``make abstract-compare``
   * - P8
     - SLVT share with the spares: 18.4 % (1.41 GHz) and 19.3 % (grade)
       against 28 %. Every spare is RVT.
     - none
     - None needed.
     - ``report_cells.py`` in each sign-off target
   * - P9
     - Hold at FF on the rerouted nets and the joined clock leaves: the
       leaves' other sinks moved by at most 2.8 ps and the design's hold
       slack stayed at 7.8 ps on the 1.41 GHz trial.
     - none
     - None needed.
     - ``patch_ff.rpt``, sign-off slack group
   * - P10
     - The two used spare flops are outside the scan chains, so about 90
       stuck-at faults of the patch (about 0.01 % of the design) are reached
       only by capture into ``sum_tdata[56]``, and the plan's promise to list
       that cost was not kept.
     - low
     - The release 1.3 records and the README list the two flops and the
       cost. A later fault run would take the unused spares' tied faults as
       untestable.
     - release 1.3 run records
   * - C1
     - A clamp in the last add before ``sum_tlast``, read by the sum output
       alone (sum 0 and sum 26) or by a lane at token 27 of the TLAST
       result: flag 1 in every case, 0 on a sum that lands on the rail.
     - none
     - None needed. The unit testbench now holds these cases.
     - ``make flag-unit``
   * - C2
     - Back-to-back scans with a flagged packet held while the next scan runs,
       in both orders: each packet carries its own scan's flag.
     - none
     - None needed. The unit testbench holds both orders.
     - ``make flag-unit``
   * - C3
     - The flag's path from the lanes' reads through ``clamp_seen``, the
       snapshot and ``packet_clamped`` to the status beat.
     - none
     - None needed.
     - C1, C2 and ``+test=saturate``
   * - C4
     - Each reset alone during a scan after a clamp, with an access in the
       first cycle after it: ``rst_n`` gives flag 0 in the next packet,
       ``ring_rst_n`` cannot reach the flag.
     - none
     - None needed.
     - ``make flag-unit``, ``+test=saturate``, ``+test=core_reset``
   * - C5
     - A scan whose points are all dropped, or that has no match: flag 0 and
       all sums 0.
     - none
     - None needed.
     - ``+test=saturate`` (scan 5), ``make flag-unit``
   * - C6
     - The patch's gates against the RTL's next state of ``clamp_seen``,
       ``packet_clamped`` and ``sum_tdata[56]``, polarity included, proved by
       a SAT miter that refuted three wrong versions.
     - none
     - None needed.
     - sign-off equiv and rtl groups of release 1.3
   * - C7
     - A direct equivalence run of the patched netlist against the release
       1.3 netlist, without hints or register names to pair, ended
       inconclusive after 804 s.
     - medium
     - The sign-off's equiv group pairs the spare flops by behaviour and
       passes. The team's checker stays undecided on the patched netlist
       against the changed RTL, with either synthesis's stages as hints, and
       that run is an open item. It proves the frozen layout under the patch.
     - sign-off equiv group, ``make ECO= equiv`` in CI, ``signoff/pending``
   * - C8
     - No top-level scan within the testbench's budget clamps a lane 1 or
       lane 2 sum alone, so the mutants that drop those lanes from
       ``clamp_seen`` survived.
     - medium
     - A unit testbench of the normal-equation unit and the sum output sets
       a sum near a rail before a scan. All 18 of the flag's mutants are
       caught.
     - ``make eco-mutants``, ``make flag-unit``
   * - C9
     - The plan's flag section still said the change had no slack recorded,
       and its spare section's wording of the island box and keep-out did not
       match the stage.
     - low
     - Corrected.
     - reading of the plan

   * - W1
     - A gated register read in the cycle after its gate opened. The gate's
       latch passes an enable asserted in cycle N to the edge that ends
       cycle N, so every group must have its enable high in the cycle of its
       load. In the normal-equation unit the product stages follow the
       operand stages by flops (tokens 2 to 10 and 3 to 11, 19 to 27 for the
       lanes), and the transform's rows, offset, bounds and coordinates open
       on the valid of the stage before. No group loads late or early. The
       beat register's ``beat_open`` has the same next state and reset as
       ``ready``, the retire register's ``chosen`` equals ``|choice``, and the
       other groups (top splits, intake buffer, allocator, lane groups) open
       on their load condition or a superset of it.
     - none
     - None needed. Over 40,000 cycles (3,856 correspondences, 2,536
       unmatched results, 74 packets, 11,324 transformed points) the units
       equal release 1.3 in every cycle. A product stage opened a cycle early
       and the transform's rows opened a cycle late are both caught.
     - ``make gating-review``, ``make gating-review-selftest``
       (``early_product``, ``late_rows``), the twelve ``make bench-4state``
       runs
   * - W2
     - Each reset alone while a gate is closed. No gate of release 1.4 holds
       a register with a synchronous reset, and the two older groups that do
       (the context entries' state and the 27 sums) have the reset in their
       enable. The shadow has no reset by design, so ``ring_rst_n`` needs no
       gate to open.
     - none
     - None needed. Core resets with the unit idle (29) and in mid-correspondence
       (5) clear the sums as in release 1.3, and a copy whose sum gates lose
       ``clear`` is caught.
     - ``make gating-review``, ``make gating-review-selftest``
       (``sum_reset``), ``+test=core_reset``, ``+test=ring_reset``,
       ``make reset-x``
   * - W3
     - Scan shift through gated flops. All 61 ``clock_gate`` instantiations
       in the RTL take ``scan_en`` on their test enable, and the gate passes
       ``ENA | SE``.
     - none found
     - ``make scan-gates`` simulates the idle top at four lanes with
       ``scan_en`` high for 100 cycles of ``clk`` and ``ring_clk``, then for
       100 more with every gate's functional enable forced low. All 232
       elaborated gates (22 x LANES + 144) passed their clock on every cycle
       of both windows. Its self-test catches a gate whose test enable is
       tied low and a missing gate. The laid-out chains are shifted by
       ``make scan-shift`` in the release runs.
     - ``make scan-gates``, ``make scan-gates-selftest``
   * - W4
     - An unmatched result (no surfel, outside the gate or box) while the
       operand stages hold the last correspondence, and a held operand added
       for a later one. Unmatched results start no token, so no lane step
       reads the held operands, and every new correspondence loads them
       again before its first read.
     - none
     - None needed. With dropped points between matches and two clamped
       packets the sums equal release 1.3. A copy whose lane operand stage
       misses its first step adds the stale operand and is caught.
     - ``make gating-review``, ``make gating-review-selftest``
       (``stale_operand``), ``+test=saturate``, ``+test=empty_scans``
   * - W5
     - Hold at FF after leakage recovery. A swap slows its own cell at every
       corner, but a higher-Vt cell also has a smaller input capacitance (an
       RVT ``BUFx2`` input is 0.577 fF at FF against 0.616 fF in SLVT), so its
       driver speeds up and so do the other paths through that driver. The
       stage reads only the SS views and checks setup alone, so such a side
       path can lose hold unseen. The clock network is traced from both clock
       ports through the gates and left alone. In the layout run of release
       1.4 the worst hold at FF read 7.5 ps before recovery (``eco-before``)
       and 7.5 ps after it (final stage), with 6,979 SLVT to RVT, 2,307 SLVT
       to LVT and 9,516 LVT to RVT swaps.
     - low
     - Closed in release 1.5. The stage loads the SS and FF views, each
       with the extracted parasitics, and after its swaps restores the
       swapped loads beside every hold path under 6 ps (or 0.2 ps under the
       worst hold before recovery, where that was lower), then stops if hold
       is still under that floor. The swapped cells on a hold path stay,
       since they only slow it. In the release 1.4 ECO result rebuilt with
       the LVT tree (build E3) hold read +7.8 ps before recovery and +7.6 ps
       after it, with nothing to restore. The release runs' ``recover.rpt``
       give the figures of the signed-off layouts.
     - ``recover.rpt`` of builds E3 and G2 and of the release 1.5 runs
   * - W6
     - The clock tree stage's move off the rail ends. On the release 1.4
       layout run it moved 39 buffers. Legalization then put
       ``clkbuf_0__024746_`` (a BUFx24, root of an intake buffer gate's net)
       at x = 10.58 µm, west of the VDD stack's centre at 10.91 µm, so it is
       back in the reach by the stage's own test, and nothing checks after
       legalization. The two intake buffer gates (``buffer[0]`` and
       ``buffer[1]``, ICGx1) stay at x = 3.9 to 5.0 µm, y = 99.1 and 99.9 µm,
       because only ``clkbuf_*`` cells are moved. The moved cells, three
       BUFx24 among them, now stand in one column at x = 10.6 to 14.5 µm and
       y = 89 to 110 µm. In this worktree's copy the stage failed on the
       supply's via boxes, which have no layer, before it moved anything.
     - medium
     - Commit c2db878 moves the clock gates with the buffers, repeats the
       move after the last legalization with more clearance, and stops the
       stage if a clock cell stays in the reach. The moved cells are not
       spread along the row. In run 17, before that commit, the worst VDD
       node west of the stack read 6.5 mV (0.93 %). In release run 19 no
       clock buffer or clock gate stands west of the stack, the worst
       standard cell there (a port buffer) drops 2.16 mV, and the part's
       worst VDD drop is 1.20 %. Closed.
     - ``cts.log`` of the worktree's layout, ``cts.odb`` of the release 1.4
       layout run, the sign-off's ``ir`` group of run 19
   * - W7
     - Enables from long paths, lost load conditions and X after reset. The
       new enables come from flops or two to three levels of logic. The one
       long enable is the lane's older issue gate, which takes the arbiter's
       grant (row G2). Every register keeps its own load condition behind a
       gate that opens on a superset, and every new enable is a reset flop or
       ANDed with one.
     - none
     - None needed.
     - ``make reset-x``, ``make gating-review``
   * - L7
     - The floorplan sized the core from the synthesized cell area at 62 %.
       The gated RTL has less area, so the core came out six sites narrower,
       the die shrank from 299.376 to 299.052 µm, and the north pins at
       release 1.0's places stood outside it (global route stopped on
       ``map_tdata[0]``).
     - high
     - The core keeps release 1.1's 5,468 sites and 724 rows, and the
       floorplan stops if the cells need another row count (commit 48db942).
     - ``floorplan.rpt`` of the builds after it: die 299.376 x 199.584 µm
   * - L8
     - The leakage recovery stage stopped in a fresh-clone build of the
       1.41 GHz part with 12.2 ps against its floor of 12.6 ps, on paths it
       had not swapped. Restoring the swapped loads of the failing paths'
       nets did not bring it back.
     - medium
     - Cause found and fixed in release 1.5. The timer keeps one slew at a
       cell's output, the worst over all its input arcs. On the release 1.4
       part the worst endpoint (``transform.total[6]``) runs through a full
       adder from CI to CON, and the stage swapped the inverter on the
       adder's B input from LVT to RVT. Its own slack stayed at 114.7 ps, but
       its slower output slew became the CON slew of the path, whose CI to
       CON delay did not change, and the next arc grew by 0.44 ps. Swapping
       that one inverter alone took the endpoint from 12.64 to 12.20 ps, and
       back again restored it exactly. The stage now refuses a swap that
       takes any of the cell's loads under the margin, and its restore takes
       back the swapped drivers of the path cells' other inputs too. On the
       release 1.4 part the worst slack then rose from 12.6 to 13.5 ps with
       no restore needed. The allowance under the slack before recovery is
       now 0.2 ps, for a slew that passes two cells on before it reaches a
       path.
     - timing runs of the release 1.4 part's ECO result before and after
       recovery, swapping the inverter alone, and ``recover.rpt`` of builds
       E1, E3, G2 and the release 1.5 runs
   * - L9
     - In two fresh-clone builds of the 1.5 GHz grade the global route left
       one gcell edge one track over its adjusted capacity, at different
       places (under the VDD stack at x = 22.5 µm, then at x = 173.3 µm,
       y = 75.8 µm), with signal nets only, so the flow did not start
       detailed routing.
     - medium
     - Each overflow sits at an M9 strap's via stack, where the stack takes
       the vertical tracks within its width. A third build ended again with
       one edge one track over (x = 173.3 µm, y = 75.8 µm, beside the VDD
       stack under the east split macro). Routing it again from scratch with
       that edge's nets held to M4 and up, or without the timing weight, only
       moved the edge to the VSS stack over the same macro (x = 170.4 µm).
       The flow now starts detailed routing when at most two edges are one
       track into the capacity held back for the detailed router, and the
       detailed router's violation count stays the judge. That build routed
       with no violation in seven rounds (17 s).
     - the grade's ``congestion.rpt`` and ``route_drc.rpt`` of the third build
   * - L10
     - The grade's trial build G2 read +9.4 ps of setup at SS on its worst
       port path in the flow (``map_tdata[72]`` to ``beat_data[72]``) and
       -0.1 ps at sign-off. The port budgets count from the register nearest
       the mean clock arrival, which the constraints choose when they are
       read. The flow's stages on the routed layout read the constraints
       before the parasitics, so they chose on wires without parasitics a
       register 6.7 ps earlier than the one the sign-off chose (the
       sign-off reads the parasitics first). With the parasitics read first
       the flow read +2.7 ps, and the rest is the sign-off's extraction.
     - high
     - Every stage and report on the routed layout (ECO, its views, leakage
       recovery, final stage, worst endpoints, context file) reads the
       parasitics before the constraints, or reads the constraints again
       once the parasitics are in.
     - the sign-off's slack group on build G2 and the release 1.5 runs
   * - V1
     - The latest SRAM clock pin at SS against the 380 ps cap. On E1's
       routed layout (flow's extraction) the latest macro pin reads 313.0 ps
       (``gen_split_bank[0]``) and the latest flop 324.7 ps
       (``u_map_loader.ml_wdata[102]``), against 299.5 ps in release 1.4. G1
       reads 310.5 ps (``gen_surfel_bank[15]``). The plan keeps 20 ps of the
       cap for the sign-off's slower extraction, so the flow's check must
       read 360 ps or less. ``scripts/clock_insertion.tcl`` fails only above
       380 ps, and only its self-test sets ``INSERTION_LIMIT``, so a tree at 361 to 380 ps would pass the flow and
       ``make signoff`` unseen.
     - low
     - Fixed. On extracted wires the check now fails above 360 ps, and on
       wires estimated from the placement, which read about 30 ps late,
       above the specification's 380 ps. E1 has 35 ps to spare on the 360 ps
       mark.
     - ``clock_insertion.rpt`` of E1's and G1's final stage, timing run of
       E1 at SS
   * - V2
     - Hold at FF between a fast and a slow branch. On E1 (func, FF) the
       worst hold is +7.65 ps on a scan path inside one leaf
       (``lane_unit[2]`` ``execute_operand[0]`` to ``[2]``, 26.2 ps of
       reconvergence credit), not on a path between branches. Data pins read
       +14.8 ps at worst, register to SRAM paths +16.2 ps and the ring
       +17.4 ps. The SRAM taps sit on the register mean (176.3 against
       176.7 ps at FF, 281.4 against 280.3 ps at SS). Release 1.4's part read
       +7.5 ps at sign-off (run 19).
     - none
     - None needed. The hold repair at the clock tree and global route
       stages sees the LVT delays, and E1's final stage reads +7.6 ps.
     - ``final.rpt`` of E1, timing run of E1 at FF
   * - V3
     - Scan shift on the slower tree. The chains are stitched leaf by leaf on
       the LVT tree (159 to 400 leaves a core chain, 36 and 40 for the ring
       chains, against 166 to 414 and 46 to 49). SI checks are timed in
       ``func`` as well, so the flow's hold repair already covers every hop
       between leaves. With ``constraints/shift.sdc`` at FF, E1 reads the same
       worst hold as ``func`` (+7.65 ps on core SI pins, +17.4 ps on ring SI
       pins), and the scan ports read +23.1 ps (``scan_in``) and +31.6 ps
       (``scan_out``) on the final layout. The hold buffers grow
       from 4,792 to 4,883 over the clock tree, global route and ECO stages.
     - none
     - None needed.
     - timing runs of E1 and G1 at FF in ``shift``, ``scan_chains.rpt``, the
       stages' logs
   * - V4
     - The ring clock's tree. ``ring_clk`` reaches its 1,833 flops by 238.7 ps
       at SS on E1 (213.1 ps in release 1.4), with 12.3 ps of skew. The
       shadow gate stands at level 3 (SLVT), its clock pin at 58.0 ps, and
       its enable comes from ring registers at 10 ns. Ring hold at FF reads
       +17.4 ps (SI) and +21.5 ps (D). The crossings are bounded without
       clock latency, so the slower leaves do not enter them. The three SLVT
       trunk buffers of ``ring_clk`` (0.36 µW at TT) buy nothing at 10 ns.
     - none
     - None needed.
     - ``clock_insertion.rpt`` of E1's final stage, timing runs of E1 at SS
       and FF
   * - V5
     - A gate's enable at the end of a slower branch. Enables that registers
       launch were repaired. E1's worst gate enable reads +37.0 ps at SS
       against the plan's swap estimate of -5.5 ps. An enable that a port
       launches is not covered by the plan's reasoning. Its input delay is
       taken from the register mean, which the LVT leaves moved later,
       while the gate's clock stays near the trunk. In the grade the output
       stage's snapshot gate clocks 124.1 ps ahead of the register mean
       (114.1 ps in release 1.4's grade), the mean moved from 258.0 to
       269.1 ps, and ``sum_tready`` to the gate's ENA fell from +15.1 to
       +3.6 ps at SS (flow's extraction, both grades' final layouts).
     - medium
     - The grade keeps five trunk levels in SLVT and the part four (the
       plan's Clock tree threshold voltage), which brings the mean clock
       arrival closer to the gate. With the flow's order of parasitics and
       constraints fixed (L10), four levels left the gate at +6.1 ps at SS in
       the grade (build G7), and five at over +12 ps (build G8). The release
       run of the grade gives the sign-off's figure.
     - timing runs at SS of G1's and of release 1.4's grade final layouts,
       and of E1
   * - V6
     - The grade's candidate against the release's slack goals. G1's final
       stage reads +3.5 ps of setup at SS and +2.0 ps of hold at FF, where
       the sign-off's goals ask +5 ps of each. In release 1.4 the grade's
       sign-off read 3.1 ps less setup than its flow (9.9 to 6.8 ps, run 20),
       so G1 would land near +0.4 ps. Hold is under 5 ps on 38 endpoints, all
       of them ``map_tdata`` to ``beat_data`` (worst +1.54 ps on bit 60,
       +20.2 ps in release 1.4's grade). G1's ECO took 56 hold buffers off
       these inputs, whose setup was -3.5 ps with them and is now +79 to
       +85 ps, and then repaired hold only where a corner failed. Setup is
       under 5 ps on three endpoints, all from ports: ``map_tvalid`` to
       ``port_count[3]`` and ``[5]`` (+3.4 ps, +7.7 ps in release 1.4's
       grade) and V5's gate. ``map_tlast`` reads +6.0 ps (+14.9 ps). The
       slower tree accounts for about 1.7 ps of the ``map_tvalid`` loss,
       since port paths get no reconvergence credit and the latency at SS
       grew by 11 ps, and for 10 ps of the gate's.
     - high
     - The grade must not go to its release run until its final stage reads
       at least +6 ps of hold at FF and +9 ps of setup at SS, the goals plus
       what run 20's sign-off read under its flow. The ECO in the
       working tree, changed after G1's ECO ran, now repairs hold to 6 ps,
       and with an SLVT trunk of four levels G2 read +9.4 ps of setup and
       +8.0 ps of hold at one corner each. The sign-off then read -0.1 ps on
       a ``map_tdata`` input, which L10 explains and fixes. The ECO now also
       slows the LVT leaf of an early input register to RVT where that helps
       setup, and the grade keeps a fifth SLVT trunk level. Build G8 read
       +12.0 ps of setup at SS and +8.3 ps of hold at FF, one corner each.
       The grade's release run gives the sign-off's figures.
     - ``final.rpt``, ``eco_before.rpt``, ``eco.rpt`` and ``recover.rpt`` of
       G1, timing runs at SS and FF of G1's and release 1.4's grade final
       layouts
   * - V7
     - Supply drop under the tree. On E1's layout no clock cell stands
       between a side edge and its VDD stack. 54 clock cells stand within
       6 µm past the side stacks, against 44 in release 1.4, among them a
       ``BUFx24`` at x = 13.9 µm, y = 97.5 µm where release 1.4 had a
       ``BUFx12f`` at x = 12.3 µm. The tree has 102 more cells (2,827). In
       release 1.4 the worst drops were at surfel macros (8.4 mV on VDD,
       8.8 mV on VSS) and the worst clock cell read 7.7 mV (VSS,
       ``clkbuf_leaf_12_clk``). The drop was not computed for E1, and the
       LVT buffers' current was not compared with the SLVT ones.
     - none found
     - None needed. The sign-off's ``ir`` group of run 21 reads 1.20 % on
       VDD and 1.26 % on VSS for the part, at surfel macros as in release
       1.4, and 1.26 % and 1.32 % for the grade (run 22).
     - a placement check of E1's database against the side stacks, the
       sign-off's ``ir`` group of run 19
   * - V8
     - The SRAM clock taps of the grade. The clock tree stage aims each tap at
       the register mean within 10 ps. In G1, 17 of 18 macros ended more
       than 10 ps late, up to 27.7 ps (``sram_clock_taps.rpt``), after the
       second search over eight nets within 150 µm found no better feed, and
       the stage went on. At the final stage the macros' mean is 12.7 ps
       after the flops' at SS. The SRAM read paths still have +24.8 ps and
       the register to SRAM hold +13.6 ps, so no path fails. In E1 only
       ``gen_split_bank[0]`` missed (+17.0 ps), as it did in release 1.4
       (+23.5 ps).
     - low
     - The stage should fail, or try another tap size, when a macro ends
       more than 10 ps off. Open.
     - ``sram_clock_taps.rpt`` and ``clock_insertion.rpt`` of G1, timing runs
       of G1 at SS and FF
   * - V9
     - The plan's estimate for the chosen flavours. The row "LVT, gates and
       levels 1 to 3 SLVT" (20.5 µW, 335.6 ps) was timed with the 18 SRAM
       taps swapped to LVT, while the plan and ``flow/cts.tcl`` keep them
       SLVT. E1's clock network leaks 22.8 µW (Liberty, TT), and its
       latest pin reads 324.7 ps.
     - low
     - Fixed. The plan says that the row swaps the taps and quotes the
       built trees' figures.
     - the row's swap list, ``scripts/clock_vt_plan.py`` on E1's global
       route DEF
   * - D1
     - Bank conflicts at five lanes, with six requesters at each surfel
       arbiter and five at each split arbiter. The workload runs 2,890
       queries in 25,968 cycles, above 5/48. Lanes lose a grant on 7.2 % of
       their request cycles (8.9 % in the conflicts run) and wait at most 4
       cycles. Reorder-buffer reads wait at most 2 cycles, and the split
       banks serve 0.80 reads a cycle against the plan's 1.25 to 1.46.
     - none
     - None needed. A reorder-buffer read that loses five times still fills
       the result register before the normal-equation unit can take it.
     - ``+test=workload`` and ``+test=conflicts`` at five lanes, under
       ``make DERIVATIVE=l5 rate-probe``
   * - D2
     - The reorder buffer behind a slow oldest query. The crown query of 164
       lane slots opens the first scan of the conflicts run. At five lanes
       the 64 slots are full 292 cycles after it enters, and the
       normal-equation unit then waits 303 cycles until it retires after 595
       cycles, while the plan allowed about 330 cycles past a mean stay of
       288 because it took the results to arrive every 9.6 cycles.
     - low
     - Fixed in the plan (Reorder buffer): the bound counts from the cycle
       the query becomes oldest, and the slots fill at the rate at which the
       lanes finish queries. The sums stay exact, and no RTL change is
       needed.
     - ``+test=conflicts`` under ``make DERIVATIVE=l5 rate-probe``
   * - D3
     - Each reset alone with five lanes busy. All five core resets of
       ``+test=core_reset`` and ``+test=saturate`` fall with no context in
       use and no bank request, so the bench never resets the core with the
       lanes busy. Only the ring reset of ``+test=ring_reset`` meets busy
       lanes.
     - low
     - Fixed by a run of its own, since the twelve runs stay as they are. It
       cuts a core reset with 3, 2, 3, 3 and 4 contexts in use and all 64
       reorder slots taken, checks that every context, bank request and
       slot clears, that the first map beat is taken at edge 5, and that a
       ring reset with the lanes busy keeps the shadow. The sums after both
       are exact at both lane counts.
     - ``make busy-reset`` and ``make DERIVATIVE=l5 busy-reset``, with their
       self-tests
   * - D4
     - A map reload at five lanes. In ``+test=reload`` map B waits behind
       the unsent packet of scan 0 and then loads with exact sums. Across
       its 9,216 write cycles no lane or reorder-buffer request is pending
       and no grant is given.
     - none
     - None needed. The drained boundary covers all 30 contexts through the
       search core's empty flag, and the loader does not depend on the lane
       count.
     - ``+test=reload`` under ``make DERIVATIVE=l5 rate-probe``
   * - D5
     - The level loop from the farthest surfel macro. Banks 0 and 15 have
       their pin edges 132.70 µm from the spine's centre line (130.92 µm in
       the part), and bank 15's clock pin is the latest. Every level step
       without a lost grant took exactly five cycles (33,247 steps of the
       workload), and the ten worst setup endpoints at SS are map and
       normal-equation paths at +15.8 to +24.9 ps.
     - none
     - None needed. Every request and memory read path keeps more than
       24.9 ps in the flow, above the 13.8 ps by which the sign-off read a
       surfel read path slower in release 1.5.
     - ``worst_setup_ss.rpt`` of run 23, the sign-off's slack group of run
       23, ``+test=workload`` under the rate probe
   * - D6
     - The context file's worst port on the 128.79 µm spine. At SS on the
       flow's extracted wires the read port has +25.08 ps, write +25.01,
       entry +27.02 and retire +26.33. Its 3,780 storage cells (flip-flops
       and clock gates, 1,374.7 µm\ :sup:`2`) lie within 134.8 x 148.0 µm,
       wider than the spine,
       because the slices of lanes 1 and 2 reach the east band, as in the
       part.
     - none
     - None needed. Every port keeps 11 ps beyond the extraction gap, and
       the spine's M3 use peaks at 78.9 % of the usable tracks with no
       overflow.
     - ``context_file.rpt`` and ``spine_tracks.rpt`` of run 23
   * - D7
     - Insertion to the farthest macro. On extracted wires bank 15's clock
       pin is the latest at 338.3 ps at SS (latest flop 336.9 ps, skew
       40.5 ps), 21.7 ps under the flow's 360 ps. The tree stage's estimate
       of the 12-level tree read 372.3 ps against its limit of 380 ps.
     - none
     - None needed. The estimate's 7.7 ps is the tightest margin, so a
       change that deepens the tree is judged there first.
     - ``clock_insertion.rpt`` of the tree and final stages of run 23
   * - D8
     - The static drop with the added cells. The strap pitch is 11.755 µm
       (11.606 µm in the part), both nets get straps at the west row ends of
       both split macros, and the longest one-sided rail runs stay at 8.86
       µm (VDD) and 10.46 µm (VSS). The cells in the bands grow 17 % on
       7.9 % more band area, so the longest run drops about 5.0 mV (0.71 %)
       by a rail estimate.
     - none
     - None needed. The block is one flat level, so the whole 2 % is its
       own. The sign-off measured 1.19 % on VDD and 1.26 % on VSS, at
       surfel banks 2 and 11.
     - the sign-off's ir group of run 23, ``pdn.rpt`` of run 23
   * - K1
     - The derivative's own bench caught 24 of 30 mutants against the bar
       of 26, and the extra bench that caught survivors 17, 21 and 23 does
       not count at a release.
     - medium
     - Fixed. The extra bench's runs are phases at the end of
       ``+test=conflicts``, which already used the same case, so the bench
       keeps twelve runs and every check it made. Three of the moved checks
       now hold in every run. The derivative's own bench catches 27 of 30
       (18 of 20 in control logic), and the part's stays at 29 of 30 and 19
       of 20. The derivative's twelve runs take 40.2 s (the part's 34.3 s),
       against the sign-off's guide of 40 s.
     - ``make bench-selftest`` (survivors 17, 21 and 23 each fail with
       their message), the mutants group of both designs
   * - K2
     - The tree stage missed setup by 77 ps and took its own repair back.
       The worst path launched under a gated branch 55 ps after its capture,
       through a NOR2xp33 that drove 8.3 fF at 371 ps of slew into a clock
       gate's enable. The tree builder had moved that gate 42 µm, and the
       launching branch's gate 86 µm, away from the placer's spot beside
       their enable logic.
     - medium
     - Fixed in ``flow/cts.tcl`` for the derivative. Gates with 250 ps of
       enable slack at ideal clocks move to their registers before the tree
       is built, and repair sizes their enable drivers for the new wires.
       The 18 others keep their spot, and the first eight levels are SLVT.
       The stage reads -56.0 ps before its repair and +9.4 ps after it, and
       its latest pin 350.8 ps (flops 339.2 ps). Holding every gate in place
       let the repair close too, but put the latest pin at 407.7 ps. The
       part and grade are unchanged.
     - ``cts.rpt`` and ``clock_insertion.rpt`` of run 26, the trials in
       ``runs/r26_l5_release.rst``
   * - K3
     - The workload's 44.93 lane cycles a query shows the normal-equation
       unit, which takes one result every nine cycles at both lane counts,
       and not the fifth lane.
     - low
     - None needed in the RTL. In scan 2 of the conflicts run the lanes set
       the rate at both lane counts. They move 4.44 slots a cycle at five
       lanes and 3.70 at four (36.94 against 44.34 cycles a query), so the
       fifth lane gives 20 % of the ideal 25 %. Lost split grants take the
       rest, 10.5 % of lane slots against 6.9 %. The plan gives the table.
     - ``+test=conflicts`` under ``make rate-probe`` and ``make
       DERIVATIVE=l5 rate-probe``
   * - K4
     - The interface left timing open in four places, so a bench could only
       wait for the outcome: the status after ``rst_n`` alone, the latency
       from a drained boundary, the branch of ``rst_n`` during a copy, and
       map bits 127:108.
     - low
     - Fixed in the interface. A capture from the 10th ``ring_clk`` edge
       after ``rst_n`` rises reads the reset's status, and from the 36th the
       configuration in force (measured 9 and 27). The drained boundary's
       latencies are given case by case (5, 7, 12 and 11 cycles). Either
       branch may follow ``rst_n`` during a short copy, with the same end
       state. Bits 127:108 are never read back. Figures are equal at four
       and five lanes, and no RTL changed.
     - assertions in ``+test=conflicts``, ``ring_ops``, ``reload``,
       ``map_errors`` and ``saturate``, each seen to fail in ``make
       bench-selftest``
   * - K5
     - The hand-off views had never been read back into a top-level context
       since release 1.0.
     - medium
     - Fixed. Read back at SS and FF, every port group of both designs
       agreed with the block's own timing within 8.3 ps except
       ``resets_in``, where the views read 136 to 214 ps more slack. Their
       reset setup arcs counted the synchronizer's clock latency, which the
       block's bound ignores. ``flow/handoff.tcl`` now moves those arcs by
       it, and ``resets_in`` agrees within 4.4 ps. The integration notes add
       that the views' delay arcs carry no derate.
     - ``make readback`` and ``make DERIVATIVE=l5 readback``, ``make
       readback-selftest`` (``map_tready`` 30 ps slower fails)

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
