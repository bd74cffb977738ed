====================================================
Run 8: the 1.5 GHz grade, fomalhaut_icp_1g5 at 666 ps
====================================================

The grade is the block of release 1.0 with ``clk`` at 666 ps in ``func``. It
keeps the RTL, the synthesized netlist, the ports, the pin places, the
outline, the macro places and the supply grid of the 1.41 GHz part, and it
builds from the same scripts with ``make GRADE=1g5`` into ``build/1g5``. Its
constraints (``constraints/func_1g5.sdc``) set the period and read
``constraints/func.sdc``, so every budget and exception is written once. The
plan's last section lists what the grade keeps and what differs, and review
rows G1 to G9 worked its budgets before this closure.

The released layout at 666 ps
=============================

Run 6's final database, timed at SS with the flow's extraction and the
constraints at 666 ps, misses by 17.6 ps on 59 endpoints::

    WNS -17.6 ps  TNS -276.0 ps
    start unit -> end unit                            ends  worst ps  cells
    u_result_path.normal_equations (internal)           27     -17.6     10
    u_point_path.transform (internal)                   12     -10.5     18
    top -> u_map_loader                                 14      -9.2      8
    u_search_core.lane_unit[0] (internal)                3      -7.4     22
    u_search_core.lane_unit[2] (internal)                2      -6.8     11
    u_search_core.contexts -> u_search_core.retire       1      -0.0     15

The normal-equation unit's partial products, the transform's row sums and the
lanes' squarers are internal stages that the repair of run 6 had sized for
709 ps. The map loader's misses start at ``map_tlast``, ``map_tvalid`` and
five ``map_tdata`` bits, and run 6 had put up to two hold buffers on most
map inputs. The context file report passed the retire port at -0.03 ps,
because it rounded the slack before comparing it with 0. It now compares the
slack as timed and fails that layout.

Closure
=======

The first build of the grade with the released scripts met 666 ps in the
flow's final report at +2.0 ps. The remaining work was at the causes that
the next builds showed, and each change below went into both grades, since
the scripts are shared.

* Timing ECO. The routed database went on unchanged at +2.0 ps, because the
  ECO acted only on failing timing. It now acts whenever setup is under its
  10 ps margin.
* Port buffers. Every worst path of the grade then started at a port:
  ``sum_tready`` to the snapshot clock gate's enable at +2.2 ps at SS,
  ``map_tlast`` to the map loader's port count at +5.1 ps and the map data at
  +12.7 ps. Each began at the RVT x4 port buffer (25 to 33 ps at SS). Its
  SLVT twin has the same footprint and input load and gives back about 8 ps
  on every port path, for 0.2 % of the cells.
* Corners in the ECO. The flow times SS and FF in one session, where the
  port budgets' reference register is the one nearest the mean at both
  corners. The grade's map inputs read 7 to 11 ps better at SS there than
  with SS alone, as the sign-off times them. One route went on unchanged at
  +10.2 ps that SS alone read as +2.8 ps. The ECO now times the routed
  database at SS and at FF in sessions of their own and decides from those,
  and its repair margin takes in the difference.
* Hold buffers on short setup paths. On that route ``map_tdata[77]`` passed
  an ``HB4xp67`` and an ``HB1xp67`` (142 ps at SS) with 99 ps of hold at SS and
  31 ps at FF. The ECO now removes a hold buffer on a path under the setup
  margin where the hold slack at each corner exceeds the buffer's own delay
  by 5 ps, and routes the merged net again. On that route this removed 53
  buffers and took SS alone from -6.6 to +8.9 ps with FF hold unchanged.
* Pins. The pin placer ran again after global placement and after scan
  stitching, so pin places followed the placement, and the two grades'
  abstracts differed in 1,136 lines. Every signal pin now stays at release
  1.0's place (``flow/pin_places.tcl``, generated from release 1.0's DEF).
* Router faults. ``OAI31xp67``, which only repair picks, left M2
  end-of-line faults at its pins beside a scan flop in three of seven
  layouts, so layout repair leaves it out.

The supply grid also changed for both grades, because run 6's
worst VDD point was a rail fed from one side. The rows beside each split
macro now get a narrow strap of the far net over their last sites (the
plan's power grid section). The first version ran those straps and their
stacks over the whole core, which cost five router faults in the logic, and
cut back, it left the stacks' metal behind, which the sign-off's grid group
found. The grid stage now ends with the router's connectivity check of both
nets.

With the pins fixed, the 1.41 GHz part's global route ended with one M3 edge
a track over, where a leaf buffer with 19 clock gates around it stood under
a VDD strap and its net had the tree builder's double spacing. The global
route stage now takes the double spacing off the clock nets of an edge that
still overflows and routes again. The grade's route had no overflow and is
not touched by this.

The closure needed no RTL change and no change to the constraints. Useful
skew, which review rows G2 and G7 weighed, was not used, since repair closed
the internal stages once the ports were mended.

Results
=======

Flow and sign-off of commit bde452b from a fresh clone, eight threads. The
flow repeated the working build's layout byte for byte at the global route,
route and ECO. Flow figures are timed with one corner loaded, as the
sign-off does.
Run 6 is the 1.41 GHz part at 709 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6 (709 ps)
     - Run 8 (666 ps)
   * - die, core, starting utilization
     - 299.376 x 199.584 µm, 295.272 x 195.480 µm, 62.0 %
     - the same (the same netlist), 62.0 %
   * - SS setup WNS, final
     - +25.4 ps (flow), +29.7 ps (sign-off)
     - +13.0 ps (flow, SS alone), +11.8 ps (sign-off)
   * - FF hold WNS, final
     - +6.3 ps (flow), +6.2 ps (sign-off)
     - +6.5 ps (flow, FF alone), +6.5 ps (sign-off)
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - placed standard cells (area)
     - 85,227 (13,719.3 µm²)
     - 86,441 (13,815.4 µm²)
   * - SLVT share
     - 14.6 %
     - 19.9 %
   * - clk insertion at SS: mean, max (skew)
     - 272.7 ps, 287.2 ps (31.6 ps)
     - 272.5 ps, 286.2 ps (23.5 ps)
   * - clk insertion at FF: mean, max (skew)
     - 177.9 ps, 186.1 ps
     - 181.5 ps, 195.0 ps (21.7 ps)
   * - SRAM clock taps against the registers' mean at SS
     - +2.0 to +15.9 ps
     - +2.7 to +9.8 ps
   * - static drop VDD / VSS
     - 1.76 % / 1.26 %
     - 1.26 % / 1.32 %
   * - power at the workload (SRAMs' share)
     - 120.8 mW (91.0 mW)
     - 127.7 mW (95.4 mW)
   * - context file area, box
     - 1,099.8 µm², 118.5 x 147.7 µm
     - 1,099.8 µm², 152.3 x 149.6 µm
   * - context file read / write / entry / retire slack
     - +71.1 / +74.2 / +102.0 / +43.0 ps
     - +29.72 / +17.74 / +75.89 / +36.01 ps

The registers' mean clock arrival at SS moved by 0.2 ps against run 6, so the
top level's tree, built for release 1.0's latency, serves the grade too
(review row G8).

Worst endpoints
===============

Ten worst setup endpoints at SS and hold endpoints at FF in ``func``, each
corner timed alone on the final database with its extracted wires (``make
GRADE=1g5 worst-endpoints``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Setup ps
     - Unit
     - Start and end point
   * - +13.0
     - ``u_result_path.normal_equations``
     - ``lane1.b_digits[21]`` to ``lane1.product_sum[23]``
   * - +13.2
     - ``u_point_path.transform``
     - ``rows[175]`` to ``total[19]``
   * - +13.5
     - ``u_point_path.transform``
     - ``rows[187]`` to ``total[11]``
   * - +13.6
     - ``u_map_loader``
     - ``map_tdata[79]`` to ``beat_data[79]``
   * - +14.0
     - ``u_result_path.normal_equations``
     - ``lane0.a_value[18]`` to ``lane0.product_sum[31]``
   * - +14.1
     - ``u_point_path.transform``
     - ``rows[187]`` to ``total[15]``
   * - +14.1
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[16]`` to ``lane1.product_sum[22]``
   * - +14.1
     - ``u_result_path.normal_equations``
     - ``lane1.b_digits[1]`` to ``lane1.product_sum[38]``
   * - +14.4
     - ``u_result_path.normal_equations``
     - ``lane1.b_digits[1]`` to ``lane1.product_sum[9]``
   * - +14.8
     - ``u_map_loader``
     - ``map_tdata[71]`` to ``beat_data[71]``

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Hold ps
     - Unit
     - Start and end point
   * - +6.5
     - ``u_map_loader``
     - ``map_tdata[12]`` to ``beat_data[12]``
   * - +6.6
     - ``u_search_core.lane_unit[2]``
     - ``execute_operand[40]`` to ``execute_operand[42]/SI``
   * - +7.2
     - ``u_search_core.lane_unit[2]``
     - ``execute_operand[48]`` to ``execute_data[52]/SI``
   * - +7.8
     - ``u_point_path.transform``
     - ``point[41]`` to ``rows[110]/SI``
   * - +8.0
     - ``u_result_path.reorder``
     - ``head_best[3]`` to ``head_best[2]/SI``
   * - +8.2
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[14]`` to ``lane2.b_digits[12]/SI``
   * - +8.5
     - ``u_search_core.lane_unit[0]``
     - ``execute_operand[48]`` to ``execute_operand[44]/SI``
   * - +8.6
     - ``u_search_core.lane_unit[0]``
     - ``execute_operand[0]`` to ``execute_data[5]/SI``
   * - +8.8
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[28]`` to ``execute_operand[30]/SI``
   * - +8.8
     - ``u_search_core.lane_unit[3]``
     - ``issue_lookup[3]`` to ``issue_best_index[5]/SI``

The setup paths are the three internal classes of the released layout, now
with 13 to 15 ps, and the map data, whose hold buffers the ECO thinned.
The worst hold path is a map input, whose capturing register sees the clock
earlier than the mean at SS and later at FF. Its window is the narrowest of
the block, because the map loader's branch of the tree is mostly wire,
which scales less between the corners than the cells of the other branches.

Drop map
========

Worst points of the whole sign-off run's drop analysis, at 127.7 mW, one a
6 µm square.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Net
     - Drop
     - Instance
     - Place (µm)
   * - VSS
     - 9.21 mV
     - surfel macros 4 and 15
     - (10.41, 44.06), (288.96, 44.06)
   * - VSS
     - 8.86 mV
     - surfel macros 0 and 11
     - (10.41, 155.74), (288.96, 155.74)
   * - VDD
     - 8.80 mV
     - surfel macro 3
     - (78.72, 155.74)
   * - VDD
     - 8.78 mV
     - ``port_point[49]`` and its port buffer, first row of the west band
     - (2.84, 106.65)
   * - VSS
     - 8.54 mV
     - surfel macro 5
     - (33.18, 44.06)

The clock leaf buffers beside the east split macro, 12.35 mV in run 6, are
no longer among the worst, since the row ends there have stacks of both nets
now. The worst VDD cells are the point stream's port registers at the west
core edge, whose rows run 8 µm from the edge to the first VDD strap and are
fed from one side. At 8.78 mV they are 1.25 %, 0.7 % under the limit, and we
left them. The SRAMs, taken at their views' power plus the specification's,
set both rails.

Whole sign-off
==============

``make grade-1g5 SIGNOFF_ARGS=--record`` from a fresh clone of commit
bde452b, with an empty ``HOME`` and eight threads, took 23 minutes and
passed::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=127.72 period_ns=0.666 setup_slack_ns=0.011789 hold_slack_ns=0.006474
    SIGNOFF PASS fomalhaut_icp_1g5: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run wrote the grade's rows of ``runs/signoff.csv``. Every project check
and self-test of ``make signoff`` passed after it: flow gate, insertion
delay, context file, scan shift through the 16 chains, floorplan, clock
polarity, four-state reset, the hand-off constraint comparison in all six
files (within 0.1 ps without pessimism removal, none higher with it) and the
ten worst endpoints. The manifest of ``build/1g5/handoff`` was written
against this run (``r08_handoff_manifest.txt``, as the generator wrote it).
Its LEF abstract is byte for byte the 1.41 GHz part's of run 9 (SHA-256
``ba60e89e…``, ``make abstract-compare``), and its synthesized netlist is
the one of runs 6 and 9.

Review rows
===========

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Outcome in run 8
   * - G1
     - The SRAM accesses pass. The SRAM clock taps stay 2.7 to 9.8 ps after
       the registers' mean at SS, and no tap was delayed.
   * - G2
     - The lanes' squarers met without useful skew after repair at 666 ps.
       None of the ten worst setup endpoints is in a lane.
   * - G3
     - The map inputs meet setup with 13.6 ps (``map_tdata[79]``). The ECO
       removed the hold buffers that the map inputs did not need, and the
       SLVT port buffers gave back about 8 ps. Their registers were not moved
       under the pins nor skewed. The narrowest hold window of the block is a
       map input (+6.5 ps at FF).
   * - G4
     - ``sum_tready`` and ``map_tready`` are not among the worst ten.
   * - G5
     - The context file check now compares unrounded slack, and it failed the
       released layout at 666 ps (retire -0.03 ps). On run 8 every port
       passes, the write port with the least (+17.74 ps).
   * - G6
     - Hold at FF is +6.5 ps with each corner timed alone, from the global
       route's 5 ps margin, and the ECO's hold buffer removal keeps 5 ps.
   * - G7
     - No useful skew was used. The latest sink is at 286.2 ps at SS.
   * - G8
     - The mean arrival at SS is 272.5 ps, against 272.7 ps in run 6.
   * - G9
     - VDD drops 8.80 mV (1.26 %) and VSS 9.21 mV (1.32 %) at 127.7 mW. The
       row ends beside the split macros now have stacks of both nets, and the
       SRAMs set both rails.

Failed or not checked
=====================

The run passed. Each item below is a note that the sign-off printed beside
its groups, or a group that had nothing to judge, with what covers it. Most
are those of runs 6 and 7 (``r06_outline.rst`` has each at length), since the
RTL, the netlist, the bench and the checks are the same.

* The lock group had nothing to compare, because the fresh clone did not
  stand beside the lock's folder. Covered by ``make quick-grade`` in the
  working copy, whose lock group passed with every locked file equal, and
  by the whole run of run 10, which compared it.
* The record group wrote the figures and compared none. Run 10 compared
  them.
* The structure group accepts the four listed unread inputs
  (``pt_tdata[63:60]``), which every bench run fills.
* Coverage leaves out 4 points in constant functions or switched-off code.
  Not covered.
* Mutants 21 and 25 survive as in run 5. The clock polarity check covers 21;
  25 rests on run 5's argument and monitor.
* The equiv and rtl groups compare only with ``scan_en`` at 0 and leave out
  ``scan_out``. The scan shift simulation of the grade's final netlist
  covers shift in part. Neither is proved.
* The rtl group left 22 of 69,556 compare points to 20,000 random cycles
  (the transform's ``total``). The project's equivalence check, run on the
  grade's final netlist (``make GRADE=1g5 equiv``), proved its outputs and
  SRAM pins equal to the RTL with ``scan_en`` at 0, which covers those bits
  as far as the ports and SRAM pins show them, not register by register.
* Crossings were searched in ``func`` only. The floorplan check covers the
  chains.
* Clock-timed inputs count as synchronous, as the interface specifies. How
  the top level drives them is not covered.
* The crossing check judges structure only. The bench's ring runs and the
  one-period bounds cover the held data in part.
* SRAM paths are estimates on a typical view. Not covered.
* One set of RC rules serves both corners. Not covered.
* Fanout has no limit. Not covered.
* The resets have a maximum delay and no budget, which the crossings group
  covers.
* ``constraints/shift.sdc`` is not read by ``func``, which the ``shift``
  mode covers.
* Glitch power is left out of the power and the drop. Not covered.
* The SRAM power is the views' plus the specification's, so power and drop
  are estimates. Not covered.
* The drop is static, from ideal supplies at the 27 M9 pins a net. Not
  covered.
* The clock nets with the tree builder's double spacing were checked at the
  LEF's spacing only. Not covered.
* The antenna group had nothing to judge (no antenna rules in the kit). Not
  covered.
* DRC and LVS see the SRAMs as their LEF pins, and LVS extracts no device.
  Not covered.
* DRC ran on 120 of 600 windows, and 91,040 markers in 16 rules that stock
  blocks break were not judged. Not covered.
* The frozen and levels groups had nothing to judge (no frozen netlist, a
  flat block). No cover is needed.
* The rebuilt group had nothing to judge. The manifest stands in, and run
  10 rebuilt it byte for byte.
* No fault special to the design was planted. The project's self-tests
  cover its own checks only.
* The hold window of the map inputs is the narrowest of the block (+6.5 ps
  at FF), for the cause above.
* The grade's Liberty views and LEF were not read back into a top-level
  flow.
