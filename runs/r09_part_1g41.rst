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
flow repeated the working build's layout byte for byte. Flow figures are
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
     - +14.8 ps (flow), SETUP_SIGNOFF (sign-off)
   * - FF hold WNS, final
     - +6.3 ps (flow), +6.2 ps (sign-off)
     - +7.1 ps (flow), HOLD_SIGNOFF (sign-off)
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
     - DROP
   * - power at the workload (SRAMs' share)
     - 120.8 mW (91.0 mW)
     - POWER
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

DROP_MAP

Hand-off against release 1.0
============================

HANDOFF

Whole sign-off
==============

WHOLE_RUN

Failed or not checked
=====================

NOT_CHECKED
