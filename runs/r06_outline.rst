==============================================
Run 6: the outline at 3:2 and 62 % utilization
==============================================

Run 4 was signed off, but its die was 300.56 x 201.96 µm (1.488, not 3:2) and
its starting utilization 61.1 %, because ``flow/floorplan.tcl`` rounded the
core height up to the next row count on the M4 pin-track rule and added the
same margin at every edge. The locked limits now hold the outline as a goal
of 58,900 to 59,900 µm\ :sup:`2` of die, and run 4's 60,701.9 µm\ :sup:`2`
missed it.

The floorplan now sizes the core inside a die of exactly 3:2. The core height
is solved for a die of width ``W`` and height ``W / 1.5`` with the usual
margins, the row count is the nearest one that keeps the north macros' M4
pins on tracks (724 rows), and the width is the 62 % area over that height,
rounded down to whole sites. The die's north margin is what is left, 1.944
µm against 2.16 µm at the south edge. The plan's floorplan section gives the
steps and the figures, and the floorplan check now also holds the die to
3:2.

Three faults came up on the way:

* The first global route on the new floorplan ended with one gcell a track
  over, among the Booth multipliers of the normal-equation unit under an M9
  strap in the south of the spine. The route after repair had no overflow,
  but the stage's report still listed that gcell, because the first route's
  congestion markers stay in the database and went into the second report.
  The global-route stage now deletes them before the final route, and its
  report counts 0.
* With setup and hold met after routing, the timing ECO stage took its early
  end for the first time, and a ``return`` outside a procedure stopped the
  script. It now ends with ``exit``.
* The sign-off's IR group failed VSS at 2.11 % (14.8 mV), at both split
  macros. The drop analysis gives every SRAM its Liberty power at the
  workload's activity plus the specification's figure (5.14 mW for each
  surfel macro and 4.34 mW for each split macro), so a split macro draws
  nearly as much as a surfel macro on a quarter of the area. With every
  fourth stripe pair stacked it had 13 stacks a net, each carrying 0.48 mA,
  twice a surfel macro's share. A trial on the sign-off's own database with
  every other one of those stacks removed read 27.5 mV, which confirmed that
  the drop follows the stack count. The split macros now keep every second
  stripe pair (26 stacks a net), and the VSS drop fell to 8.8 mV.

::

    fail drop/VSS: 2.1147 % (at most 2), 14.8 mV at gen_split_bank[0].u_split.u_macro (126.475, 99.696)

    Net              : VSS
    Worstcase IR drop: 8.79e-03 V
    Percentage drop  : 1.26 %

The added stacks take M6 tracks over the split macros, where the crossbar
crosses. The global route had no overflow, and its tightest area moved from
the west split macro's edge (121 % of what detailed routing can fill) to the
east one's (119 %).

Drop map
========

Worst points of the final layout in the sign-off's IR run of this layout
(``--only ir,slack,electrical,routing``), one a 6 µm square:

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Net
     - Drop
     - Instance
     - Place (µm)
   * - VDD
     - 12.35 mV
     - ``clkbuf_leaf_2__024657_``, a clock leaf buffer
     - (180.79, 116.37), east of the east split macro
   * - VDD
     - 8.40 mV
     - surfel macro 3
     - (78.72, 155.74)
   * - VDD
     - 8.09 mV
     - surfel macro 7
     - (78.72, 44.06)
   * - VSS
     - 8.79 mV
     - surfel macros 4 and 15
     - (10.41, 44.06), (288.96, 44.06)
   * - VSS
     - 8.46 mV
     - surfel macros 0 and 11
     - (10.41, 155.74), (288.96, 155.74)
   * - VSS
     - 8.15 mV
     - surfel macro 5
     - (33.18, 44.06)

The worst VDD point is a single clock buffer in the first row beside the east
split macro's keep-out. That row segment ends at the keep-out, so its rails
are fed from the east side only. It reads 1.76 %, within the limit, and we
left it.

Worst endpoints
===============

Ten worst setup endpoints at SS and hold endpoints at FF in ``func``, timed
on the final database with its extracted wires, one corner a session
(``make worst-endpoints``). Unit names are the instance prefixes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Setup ps
     - Unit
     - Start and end point
   * - +25.4
     - ``u_result_path.normal_equations``
     - ``lane0.b_digits[27]`` to ``lane0.product_sum[36]``
   * - +31.5
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[12]`` to ``lane1.product_sum[23]``
   * - +32.2
     - ``u_result_path.normal_equations``
     - ``lane0.a_value[3]`` to ``lane0.product_sum[17]``
   * - +32.3
     - ``u_result_path.normal_equations``
     - ``lane0.b_digits[33]`` to ``lane0.product_sum[43]``
   * - +32.5
     - ``u_point_path.transform``
     - ``rows[187]`` to ``total[10]``
   * - +32.7
     - ``u_point_path.transform``
     - ``rows[113]`` to ``total[11]``
   * - +33.0
     - ``u_result_path.normal_equations``
     - ``lane0.a_value[19]`` to ``lane0.product_sum[21]``
   * - +33.8
     - port to ``u_map_loader``
     - ``map_tlast`` to ``port_count[7]``
   * - +33.8
     - ``u_point_path.transform``
     - ``point[17]`` to ``rows[17]``
   * - +34.2
     - ``u_point_path.transform``
     - ``point[22]`` to ``rows[87]``

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Hold ps
     - Unit
     - Start and end point
   * - +6.3
     - ``u_result_path.normal_equations``
     - ``lane0.b_digits[11]`` to ``lane0.b_digits[12]/SI``
   * - +6.9
     - ``u_search_core.lane_unit[2]``
     - ``execute_operand[40]`` to ``execute_context[2]/SI``
   * - +7.1
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[0]`` to ``execute_operand[7]/SI``
   * - +7.3
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[13]`` to ``lane1.a_value[7]/SI``
   * - +7.3
     - ``u_search_core.lane_unit[2]``
     - ``execute_operand[48]`` to ``execute_operand[49]/SI``
   * - +7.4
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[14]`` to ``lane0.a_value[12]/SI``
   * - +7.6
     - ``u_result_path.normal_equations``
     - ``lane0.b_digits[3]`` to ``lane0.b_digits[8]/SI``
   * - +7.7
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[20]`` to ``execute_data[42]/SI``
   * - +7.8
     - ``u_search_core.lane_unit[0]``
     - ``execute_data[40]`` to ``execute_data[47]/SI``
   * - +8.4
     - ``u_core_reset`` to ``u_status_sender``
     - ``stage2`` to ``settle_count[0]/SI``

The setup paths are the normal-equation unit's partial products and the
transform's row sums, both inside their own pipelines. Every one of the ten
worst hold paths is a scan chain's step from one flop to the next, which
``func`` still times at the scan-data pin. Both margins grew against run 4,
where setup was 10.5 ps and hold 4.45 ps in sign-off.

Results
=======

Flow of commit 0349c70 from a fresh clone, eight threads. The flow of commits
de625cc and 027114a gave the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 4
     - Run 6
   * - die
     - 300.56 x 201.96 µm (60,701.9 µm², 1.488)
     - 299.376 x 199.584 µm (59,750.7 µm², 1.500)
   * - core, starting utilization
     - 296.46 x 197.64 µm (732 rows), 61.1 %
     - 295.272 x 195.480 µm (724 rows), 62.0 %
   * - middle band, spine
     - 29.64 µm, 126.41 µm
     - 27.48 µm, 125.22 µm
   * - SS setup WNS, final
     - +9.3 ps (flow), +10.5 ps (sign-off)
     - +25.4 ps (flow), +29.7 ps (sign-off)
   * - FF hold WNS, final
     - +6.9 ps (flow), +4.45 ps (sign-off)
     - +6.3 ps (flow), +6.2 ps (sign-off)
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - placed standard cells (area)
     - 88,889 (14,036.0 µm²)
     - 85,227 (13,719.3 µm²)
   * - SLVT share
     - 18.5 %
     - 14.6 %
   * - clk insertion at SS, max (skew); at FF, max
     - 299.2 ps (27.0 ps); 200.6 ps
     - 287.2 ps (31.6 ps); 186.1 ps
   * - SRAM clock taps against the registers' mean at SS
     - -9.5 to +13.8 ps
     - +2.0 to +15.9 ps
   * - static drop VDD / VSS
     - 1.45 % / 1.96 %
     - 1.76 % / 1.26 %
   * - context file area, box
     - 1,099.8 µm², 164.6 x 152.6 µm
     - 1,099.8 µm², 118.5 x 147.7 µm
   * - context file read / write / entry / retire slack
     - +73.3 / +64.1 / +112.0 / +50.1 ps
     - +71.1 / +74.2 / +102.0 / +43.0 ps

The sign-off figures of run 6 are those of the whole run below, which equal
the ``--only`` run of the same layout.

Whole sign-off
==============

The first ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 027114a (38 minutes, eight threads) passed every group but one::

    FAIL  goals        3 of 4 items passed
            fail pending/die_area_um2: nothing fails under the pending row fomalhaut_icp:goals:die_area_um2: remove the row
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=59751 ... power_mw=120.81 period_ns=0.709 setup_slack_ns=0.02969 hold_slack_ns=0.006179
    SIGNOFF FAIL fomalhaut_icp (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal was listed as open until the new die met it, and the row
had not been taken out, so the run failed on the list itself. Commit 0349c70
removes the row, and the whole run was made again from a fresh clone.

The second run, ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 0349c70 (33 minutes, eight threads), passed and wrote
``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fomalhaut_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the first run: setup +29.7 ps at SS, hold +6.2 ps
at FF, 120.8 mW at the workload (91.0 mW of it the SRAMs', with the
specification's figures added), die 59,751 µm\ :sup:`2`. Every own check and
self-test of ``make signoff`` passed after it (flow gate, insertion delay,
context file, scan shift through the 16 chains, floorplan, four-state reset,
clock polarity, the hand-off constraint comparison and the ten worst
endpoints), and the manifest of the hand-off folder was written against this
run (``r06_handoff_manifest.txt``, as the generator wrote it).

Failed or not checked
=====================

The first whole run failed, and the second passed with the notes that the
sign-off prints beside its groups. Each item below is one such note, or a
group that had nothing to judge, with what covers it. The release run
(``r07_release.rst``) printed the same notes.

* The first whole run failed on the pending list, as above.
* The GDS and DEF in the flow's own run of commit 0349c70 are byte for byte
  those of commit 027114a, since that commit changed only the pending list.

Function and logic
------------------

* The structure group accepts four unread inputs because the configuration
  lists them (``pt_tdata[63:60]``), and the interface ignores those bits.
  The bench covers them. Every run puts the point's number (mod 16) into
  those bits, and the sums must still match the model bit for bit.
* The coverage figure leaves out 4 points in constant functions or in code
  that the parameters switch off. Not covered. They make no logic of their
  own at ``LANES = 4``, and no other lane count was built.
* Mutants 21 and 25 survive (``r05_surviving_mutants.rst``). Mutant 21, an
  inverted clock at the gate of reorder-buffer slot 40, is covered by the
  clock polarity check of both netlists, which passed after this run.
  Mutant 25, the search core's empty flag stuck at 1, rests on the argument
  in run 5 and a monitor over the twelve bench runs, not on a proof that a
  tool checked.
* The equiv group (final netlist against the synthesized one) and the rtl
  group (final netlist against the RTL) compare only with ``scan_en`` at 0.
  This is partly covered. The scan shift simulation sends a pseudo-random
  stream through each of the 16 chains of the final netlist with
  ``scan_en`` high, without timing, and the ``shift`` mode is timed at
  every corner. No proof covers the netlist with ``scan_en`` high.
* Both groups leave out ``scan_out[15:0]``, which layout adds. This is
  partly covered, as the scan shift simulation reads every chain at its
  scan output. The outputs' value in functional use (low while ``scan_en``
  is low) is not covered.
* The rtl group left 22 of its 69,556 compare points to random simulation
  (64 runs of 20,000 cycles), which found no difference. The note names
  ``u_point_path.transform.total[10]`` to ``total[12]`` and 19 more. In
  earlier whole runs on the same RTL and the same synthesized netlist, the
  sign-off's list of open points held ``total[1]`` to ``total[22]``. Only
  bit 0 of the transform's rounded row sum was proved there register by
  register.
  The list of this run itself was not kept.

  The project's equivalence check covers these bits as far as the ports and
  the SRAM pins can show them. We ran ``make equiv`` again on the released
  final netlist (the SHA-256 of the hand-off manifest) in a separate build
  folder with four threads, and it passed in 17 s with no difference. It
  proves that the netlist's 76 output bits and the 2,310 input pins of the
  18 SRAM macros equal those of the RTL in every cycle after a reset of
  both domains, for any inputs, with ``scan_en`` held at 0 and the scan
  outputs left out. The reference is the RTL as the synthesis
  tool reads it. Because registers are not paired one to one, the proof
  does not show ``total`` equal as a register, only that no difference in it
  can reach an output or an SRAM pin. An unknown in the RTL may take any
  value, and glitches on clocks and resets are not looked for. The check
  reads the final netlist only, and the equiv group proved every register
  of the final netlist equal to the synthesized one.
* Crossings were searched in ``func`` only, because ``shift`` only shifts
  the chains. The floorplan check covers the chains on the placed design,
  since it fails a chain that holds flops of two clocks or ends on a
  synchronizer's first stage. The scan shift simulation passed every chain
  of the final netlist.
* The crossing search takes every input that the constraints time against a
  clock as synchronous, and only ``rst_n`` and ``ring_rst_n`` are listed as
  asynchronous. That matches the interface specification, which puts every
  other port on ``clk`` or ``ring_clk``. How the top level drives those
  ports is not covered.
* The crossing check judges structure only and leaves Gray coding, pulse
  widths and the stability of held data to the bench. The design has no
  Gray-coded crossing, and both handshakes are four-phase levels. This is
  partly covered. The bench's ring runs carry configurations and status words
  between the two clocks in zero-delay simulation, and the constraints bound
  the held words' paths to one core period, which the slack group met. That
  the shadow and the status word hold still while a request is up rests on
  the design alone.

Timing
------

* Paths through the SRAM macros are estimates, because the macros have a
  typical timing view only, derated by 10 % either way. Not covered.
* One set of RC rules serves the slow and the fast corner, since ASAP7 has
  only one. Not covered. Wire delay is the same at both corners.
* Fanout was not checked, because neither Liberty nor the constraints
  limit it. Not covered. Slew and capacitance were checked and met their
  limits.
* ``rst_n`` and ``ring_rst_n`` are timed by a maximum delay of one core
  period alone, with no port budget, and the specification gives none
  because both are asynchronous. Covered by the crossings group, which
  found each reset entering only its own two-flop synchronizer, and by the
  bench, which resets each domain alone in mid-traffic.
* The design's list of constraints names ``constraints/shift.sdc``, which
  the main mode (``func``) does not read. Covered, since the configuration
  times ``shift`` as a mode of its own with that file at every corner, and
  the slack group passed it.

Layout, power and decks
-----------------------

* The workload's activity comes from a simulation without cell delays, so
  glitch power is left out of the 120.8 mW and of the drop. Not covered.
* The drop analysis took each SRAM at its Liberty power plus the
  specification's figure, so the drop at the specification's SRAM power was
  not measured on its own. It can only be lower. Because the SRAM power
  comes from the kit's abstract views, the power and the drop are
  estimates. Not covered.
* The drop analysis is static and feeds each rail from ideal supplies at its
  25 M9 pins. Not covered. No dynamic drop was analyzed, and the drop above
  the M9 pins is the top level's share (integration notes, Power).
* The 28 clock nets that carry the clock tree's double-spacing rule were
  checked against the LEF's spacing, not against that rule's. Not covered.
* The antenna group had nothing to judge, because the kit has no antenna
  rules. Not covered. The flow's own antenna check reads the same LEF and
  finds nothing by construction.
* DRC and LVS take the SRAM macros as black boxes made of their LEF pins.
  Not covered, because the kit has abstract views only. The top level must
  merge the macros' layouts (integration notes, SRAM macros).
* Because ASAP7 has no LVS deck, LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. Not covered.
* The DRC deck ran on 120 of the die's 600 windows, drawn by seed. Not
  covered, since no run with another seed was made.
* 85,654 DRC markers in 16 rules that stock blocks break too were not
  judged. Not covered.

Groups with nothing to judge
----------------------------

* The frozen group had nothing to judge, because no ECO was made. No cover
  is needed.
* The rebuilt group had nothing to judge, because the repository commits no
  built view. The hand-off manifest stands in, and run 7 rebuilt all 15
  delivered files to the same sizes and SHA-256.
* The levels group had nothing to judge, because the block is flat with no
  hardened partition. No cover is needed.
* No fault special to the design was planted for the sign-off (faults
  group). This is partly covered. Each of the project's own checks has a
  self-test that plants a fault in a copy and must fail, and all passed
  after this run, but they test those checks only.
* The record group wrote the figures of this recording run to
  ``runs/signoff.csv`` and compared none. Run 7 covers it, since its record
  group compared them and passed.
