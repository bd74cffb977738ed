=====================================================
Run 9: the 1.41 GHz part rebuilt with the shared flow
=====================================================

The 1.5 GHz grade (run 8) builds from the same scripts as the 1.41 GHz part,
and its closure changed several of them. The 1.41 GHz part was therefore
built and signed off again from the same commit. Its RTL, its synthesized
netlist (byte for byte that of release 1.0), its constraints in effect, its
outline, pins and macro places are those of release 1.0. What changed is
the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect on the 1.41 GHz part
   * - Rail-end straps
     - A narrow strap of the far net over the last sites of each row end
       beside a split macro, with stacks to the rails. Two more M9 supply
       pins a net (27), short ones.
   * - Pins at release 1.0's places
     - Every signal pin is where release 1.0 put it, now fixed rather than
       placed again after global placement and scan stitching.
   * - SLVT port buffers
     - About 8 ps more of every port budget inside, less input hold.
   * - ``OAI31xp67`` left out of repair
     - No router fault at its pins.
   * - Timing ECO judged at each corner alone, at a 10 ps margin
     - Not triggered. The route met setup with 14.8 ps and hold with
       7.1 ps, each corner timed alone.
   * - Double spacing off the clock nets of an edge that still overflows
     - One leaf net (``clknet_leaf_28_clk``, 19 clock gates of the reorder
       buffer under a VDD strap) takes the normal spacing, and the global
       route ends with no overflow.
   * - Unrounded slack in the context file check
     - None on the layout.

Results
=======

Flow and sign-off of commit bde452b from a fresh clone, eight threads. The
flow repeated the working build's layout. Flow figures are
timed with one corner loaded, as the sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6 (release 1.0)
     - Run 9
   * - die, core, starting utilization
     - 299.376 x 199.584 µm, 295.272 x 195.480 µm, 62.0 %
     - the same
   * - SS setup WNS, final
     - +25.4 ps (flow), +29.7 ps (sign-off)
     - +14.8 ps (flow), +17.5 ps (sign-off)
   * - FF hold WNS, final
     - +6.3 ps (flow), +6.2 ps (sign-off)
     - +7.1 ps (flow), +7.0 ps (sign-off)
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - placed standard cells (area)
     - 85,227 (13,719.3 µm²)
     - 88,385 (13,977.0 µm²)
   * - SLVT share
     - 14.6 %
     - 18.8 %
   * - clk insertion at SS: mean, max (skew)
     - 272.7 ps, 287.2 ps (31.6 ps)
     - 272.2 ps, 284.5 ps (27.6 ps)
   * - clk insertion at FF: max
     - 186.1 ps
     - 190.9 ps
   * - SRAM clock taps against the registers' mean at SS
     - +2.0 to +15.9 ps
     - -8.1 to +12.5 ps
   * - static drop VDD / VSS
     - 1.76 % / 1.26 %
     - 1.20 % / 1.26 %
   * - power at the workload (SRAMs' share)
     - 120.8 mW (91.0 mW)
     - 122.4 mW (91.0 mW)
   * - context file area, box
     - 1,099.8 µm², 118.5 x 147.7 µm
     - 1,099.8 µm², 153.2 x 149.8 µm
   * - context file read / write / entry / retire slack
     - +71.1 / +74.2 / +102.0 / +43.0 ps
     - +82.97 / +53.98 / +109.43 / +41.53 ps

Setup is about 11 ps lower than in run 6, and the placement holds 3,200
more cells. The changes came in together, so we did not trace the difference
to one of them. The worst path is an internal one of the normal-equation
unit, as in run 6, and the part meets 709 ps with 14.8 ps in the flow.

Worst endpoints
===============

Ten worst setup endpoints at SS and hold endpoints at FF in ``func``, each
corner timed alone (``make worst-endpoints``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Setup ps
     - Unit
     - Start and end point
   * - +14.8
     - ``u_result_path.normal_equations``
     - ``weight_digits[26]`` to ``second_sum[25]``
   * - +20.1
     - ``u_map_loader``
     - ``map_tdata[124]`` to ``beat_data[124]``
   * - +20.3
     - ``u_point_path.transform``
     - ``rows[129]`` to ``total[18]``
   * - +20.5
     - ``u_result_path.normal_equations``
     - ``weight_digits[26]`` to ``second_carry[26]``
   * - +21.3
     - ``u_map_loader``
     - ``map_tdata[66]`` to ``beat_data[66]``
   * - +21.3
     - ``u_result_path.normal_equations``
     - ``lane0.a_value[0]`` to ``lane0.product_sum[17]``
   * - +21.3
     - ``u_map_loader``
     - ``map_tdata[52]`` to ``beat_data[52]``
   * - +21.5
     - ``u_map_loader``
     - ``map_tdata[24]`` to ``beat_data[24]``
   * - +21.8
     - ``u_map_loader``
     - ``map_tdata[14]`` to ``beat_data[14]``
   * - +22.2
     - ``u_map_loader``
     - ``map_tdata[54]`` to ``beat_data[54]``

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Hold ps
     - Unit
     - Start and end point
   * - +7.1
     - ``u_result_path.normal_equations`` to ``u_point_path.transform``
     - ``first_a_value[19]`` to ``out_point[29]/SI``
   * - +7.5
     - ``u_result_path.normal_equations`` to ``u_boundary_control``
     - ``first_a_value[11]`` to ``hold_age[2]/SI``
   * - +7.7
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[20]`` to ``execute_operand[8]/SI``
   * - +8.1
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[0]`` to ``execute_data[51]/SI``
   * - +8.2
     - ``u_result_path.normal_equations``
     - ``lane0.b_digits[4]`` to ``lane0.b_digits[0]/SI``
   * - +8.2
     - ``u_search_core.lane_unit[2]``
     - ``execute_operand[48]`` to ``execute_data[51]/SI``
   * - +8.3
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[29]`` to ``lane1.a_value[13]/SI``
   * - +8.4
     - ``u_point_path.transform`` to ``u_point_path.intake``
     - ``point[24]`` to ``buffer_point[0][23]/SI``
   * - +8.5
     - ``u_result_path.normal_equations``
     - ``lane1.a_value[13]`` to ``lane2.b_digits[18]/SI``
   * - +8.9
     - ``u_search_core.lane_unit[1]``
     - ``execute_operand[28]`` to ``execute_operand[30]/SI``

Every worst hold path is a scan step into an ``SI`` pin.

Drop map
========

Worst points of the whole sign-off run's drop analysis, at 122.4 mW, one a
6 µm square.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Net
     - Drop
     - Instance
     - Place (µm)
   * - VSS
     - 8.79 mV
     - surfel macros 4 and 15
     - (10.41, 44.06), (288.96, 44.06)
   * - VSS
     - 8.46 mV
     - surfel macros 0 and 11
     - (10.41, 155.74), (288.96, 155.74)
   * - VDD
     - 8.40 mV
     - surfel macro 3
     - (78.72, 155.74)
   * - VDD
     - 8.09 mV
     - surfel macro 7
     - (78.72, 44.06)
   * - VDD
     - 8.06 mV
     - two port buffers and ``clkbuf_leaf_59_clk``, first row of the west
       band
     - (2.38, 90.99)

Run 6's worst point, two clock leaf buffers at the row end east of the east
split macro (12.35 mV, 1.76 %), is gone, and VDD fell to 1.20 %. VSS is as in
run 6, set by the corner macros of the south groups. The next cells are at
the west core edge, whose rows run 8 µm to the first VDD strap and are fed
from one side, at 1.15 %.

Hand-off against release 1.0
============================

The manifest of run 9 (``r09_handoff_manifest.txt``) against release 1.0's
(``r06_handoff_manifest.txt``): the synthesized netlist is the same file,
and the other 14 delivered files changed, since the layout did.

* The LEF abstract differs from release 1.0's by the four short supply
  straps alone. All 321 signal pins are equal in layer and shape, as the
  integration notes' comparison found, so the top level's floorplan and
  routing stay as they are.
* The Liberty views carry the new layout's arcs and clock latency, and the
  constraint files its measured clock arrivals. The clock-tree latency of
  ``clk`` at SS moved from 220.0 to 260.2 ps to 219.8 to 258.9 ps, so a top
  level balanced to release 1.0 must be timed again with these views
  (integration notes, Liberty views).
* The GDS, DEF, layout netlist and SPEF are a new layout of the same
  netlist.

The 1.5 GHz grade's LEF abstract is byte for byte this one.

Whole sign-off
==============

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit bde452b
(with the lock beside it), an empty ``HOME`` and eight threads took 22
minutes and passed::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=122.4 period_ns=0.709 setup_slack_ns=0.017471 hold_slack_ns=0.007016
    SIGNOFF PASS fomalhaut_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the 1.41 GHz part's rows of ``runs/signoff.csv``. Every project
check and self-test of ``make signoff`` passed after it (flow gate, insertion
delay, context file, scan shift through the 16 chains, floorplan, clock
polarity, four-state reset, the hand-off constraint comparison, the ten
worst endpoints and the manifest's own test), and the manifest of
``build/handoff`` was written against this run.

Failed or not checked
=====================

The run passed. The notes that the sign-off printed beside its groups are
those of run 8 (``r08_grade_1g5.rst``) and runs 6 and 7, each with its cover
there, with these differences:

* The lock group compared every locked file, since this clone stood beside
  the lock.
* The drop is static, from ideal supplies at the 27 M9 pins a net, the short
  ones included. Not covered.
* DRC left 89,610 markers in 17 rules that stock blocks break too unjudged,
  and ran on 120 of 600 windows. Not covered.
* The rtl group's 22 random-cycle compare points (the transform's
  ``total``) are covered at the outputs and SRAM pins by the project's
  equivalence check, which CI runs on this part's final netlist, not
  register by register.
* The record group wrote the figures and compared none. Run 10 compares
  them.
* The Liberty views and LEF were not read back into a top-level flow.
