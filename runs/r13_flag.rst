=====================================================
Runs 13 and 14: release 1.3, status bit 56 in metal
=====================================================

Release 1.3 makes status bit 56 a flag that at least one of the scan's 27
sums was clamped by saturation (``doc/interface.rst``, status word), on
release 1.2's layout with the metal and via masks alone, in both grades. It
is the ECO ``flag`` of ``eco/``: ``eco/flag.patch`` changes a copy of the
frozen RTL, model, cases and testbenches, from which synthesis makes the
netlist that the sign-off compares against, and ``eco/flag.tcl`` makes the
same logic on spare cells of the release 1.2 database that the frozen scripts
rebuild. The plan's sections Clamp flag and Metal-only changes describe the
logic and the method.

Runs 13 and 14 are ``make`` with ``SIGNOFF_ARGS=--record`` in one fresh clone
of commit b9eb97f (source commit 1ad343f), with an empty HOME and eight
threads: ``make signoff`` (run 13, 32 minutes) and then ``make grade-1g5``
(run 14). Each rebuilt
release 1.2's layout from the frozen sources, found it equal file for file to
release 1.2's manifest (``make base-check``), patched and routed it and signed
it off. Both end in SIGNOFF PASS with 29 groups passed, the frozen group
among them (the lock included; the record group is not judged in a recording
run), and with the goals that copy the frozen group's cell counts recorded as
0 in ``runs/signoff.csv`` (``frozen_cells_added``, ``frozen_cells_removed``,
``frozen_cells_moved``, ``frozen_cells_resized``). Each wrote its grade's
manifest byte for byte as committed before it from a working build of the
same source (``r13_handoff_manifest.txt``, ``r14_handoff_manifest.txt``). Every
project check of run 13 passed. In run 14 the floorplan check, which reads the
final DEF for the first time in this release, took scan chain 9 for broken
after 529 flops at an inverter that repair had sized to ``CKINVDCx20``, a
cell name its list of repair cells lacked, while the scan shift simulation
passed through all 16 chains. Commit e740715 adds the clock inverters to that
list. The manifests were written again from the two runs' builds at that
source commit, and run 15 below builds both grades again from it.

The patch
=========

Two spare flops and twelve spare gates carry the change, and the patch moves
one existing pin, the data input of ``sum_tdata[56]``, onto the new logic.
The cells stand where ``eco/flag.tcl`` asks: the flag's gates at the lanes'
saturation selects (``-near`` the tapped gates), the packet flag beside the
beat clamp's XOR, and bit 56's gates and buffer at the inverter that drives
bits 56 to 63 toward the output register at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Logic
     - Function
     - Spare, 1.41 GHz (run 13)
     - Spare, 1.5 GHz (run 14)
   * - ``clamp_seen`` flop
     - ``SDFHx1``
     - ``spare_10_sdff_1``
     - ``spare_10_sdff_1``
   * - ``packet_clamped`` flop
     - ``SDFHx1``
     - ``spare_10_sdff_0``
     - ``spare_10_sdff_0``
   * - lanes' clamps
     - NOR3, AND2, AO21 (as AND)
     - ``spare_10``
     - ``spare_10``
   * - clear and load terms
     - INV, INV
     - ``spare_10``
     - ``spare_10``
   * - ``clamp_seen`` next
     - AOI21
     - ``spare_10``
     - ``spare_10``
   * - ``packet_clamped`` next
     - AOI22, OR2
     - ``spare_10``
     - ``spare_10``
   * - ``final_beat_n`` drive
     - BUFx4f
     - ``spare_10_buf_0``
     - ``spare_47_buf_0``
   * - bit 56
     - OR2, NAND2, BUFx4f
     - ``spare_17``
     - ``spare_16``

.. image:: ../doc/spares_used.png
   :width: 100%

The picture is run 13's patched DEF drawn by ``scripts/spare_map.py``, with
the fourteen spares that the patch uses in green: the cluster at island 10
beside the lanes' selects and the three cells of island 17 on the way to the
output register at the west edge.

``patch.rpt`` of each run gives every cell's place and its distance from its
logic (at most 9.0 µm in run 13 and 20.3 µm in run 14). The used flops join
the leaf of their clock nearest to them: ``clamp_seen`` the free core clock's
(``clknet_leaf_73_clk``, ``clknet_leaf_86_clk``) and ``packet_clamped`` the
output register's gated clock (``clknet_leaf_3__024505_``,
``clknet_leaf_2__024505_``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wiring
     - Run 13 (1.41 GHz)
     - Run 14 (1.5 GHz)
   * - nets changed and routed again
     - 30
     - 31
   * - their wire before and after
     - 493.7 to 789.1 µm (+295.4 µm)
     - 553.5 to 926.7 µm (+373.2 µm)
   * - their vias before and after
     - 719 to 937
     - 862 to 1,054
   * - layers touched
     - M2 to M7 and V1 to V6
     - M2 to M6 (M7 wire removed) and V1 to V6
   * - routing rounds, faults left
     - 1, 0
     - 1, 0

The changed nets are the 12 new ones, the tapped nets, the two clock leaves,
the spares' tie nets that lost pins and the net that ``sum_tdata[56]`` left.
Every other net kept its wires: the routing stage held them as special wires
and spliced only the changed nets' wiring back.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen group
     - Run 13
     - Run 14
   * - base layers (cells and fill in their places), pins, outline
     - no change
     - no change
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 30
     - 31

Timing of the flag
==================

The patch's own report times, with one corner loaded, the register inputs
that it drives, the nets it tapped (through their driver) and the other sinks
of each clock leaf that a used flop joined, on the layout before the patch
and after it. Slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - 1.41 GHz SS
     - 1.41 GHz FF hold
     - 1.5 GHz SS
     - 1.5 GHz FF hold
   * - ``clamp_seen`` D
     - +146.7
     - +39.4
     - +77.4
     - +44.8
   * - ``packet_clamped`` D
     - +205.5
     - +46.9
     - +165.7
     - +36.3
   * - ``sum_tdata[56]`` D
     - +172.3
     - +107.7
     - +82.9
     - +113.1
   * - through the lane 0 clamp, before and after
     - +164.3, +146.7
     - +73.2, +78.0
     - +108.6, +77.4
     - +81.9, +86.5
   * - through the beat clamp's XOR
     - +107.9, +96.3
     - +81.7, +47.7
     - +93.9, +59.1
     - +93.5, +63.3
   * - the output leaf's other flops
     - +107.9, +98.6
     - +30.6, +28.4
     - +103.9, +71.1
     - +27.6, +26.7
   * - clock arrival of the used flops at SS
     - 282.7 and 280.1 ps
     -
     - 267.1 and 272.0 ps
     -

Every path through the patch keeps more slack than the design's worst, and
the used flops see their clock within the 380 ps limit. The first trial on the
grade, with the gate of bit 56 chosen by the middle of its logic, had missed
setup there by 76.8 ps (design review P1).

Results against release 1.2
===========================

Runs 11 and 12 are release 1.2's records. The layout under the patch is
theirs file for file, so the differences are the patch's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 11 (1.41, 1.2)
     - Run 13 (1.41, 1.3)
     - Run 12 (1.5, 1.2)
     - Run 14 (1.5, 1.3)
   * - SS setup, sign-off
     - +24.0 ps
     - +23.7 ps
     - +10.3 ps
     - +11.2 ps
   * - FF hold, sign-off
     - +7.8 ps
     - +7.8 ps
     - +6.4 ps
     - +6.4 ps
   * - power (workload)
     - 122.31 mW
     - 122.32 mW
     - 127.66 mW
     - 127.66 mW
   * - worst drop, VDD / VSS
     - 1.72 / 1.26 %
     - 1.72 / 1.26 %
     - 1.26 / 1.32 %
     - 1.26 / 1.32 %
   * - placed cells, standard-cell area
     - 89,335, 14,099.9 µm²
     - the same
     - 87,919, 13,930.0 µm²
     - the same
   * - wire length
     - 928,764 µm
     - 929,059 µm
     - 937,774 µm
     - 938,148 µm
   * - synthesized cells, registers
     - 73,328, 22,390
     - 73,479, 22,392
     - 73,328, 22,390
     - 73,479, 22,392
   * - timed endpoints
     - 94,350
     - 94,354
     - 94,350
     - 94,354
   * - SLVT share
     - 18.4 %
     - 18.4 %
     - 19.3 %
     - 19.3 %

The synthesized netlist is the changed RTL's, with two more registers, and
the two spare flops that now have a clock add four timed endpoints. Setup at
SS moves by under 1 ps in either grade, since the design's worst paths lie
away from the patch, and hold at FF does not move.

Scan and coverage
=================

The two used flops are outside the scan chains, as every spare flop is. Their
faults and those of the twelve gates, about 90 stuck-at faults or 0.01 % of
the design, are reached only by capture into ``sum_tdata[56]``, which the
scan patterns observe at the port. The floorplan check counts them as spare
flops clocked by the patch, and the scan shift through all 16 chains passes.

The changed copy of the sources passes every bench run with 100 % of lines and
99.8 % of branches covered, and the sign-off's mutants catch 28 of 30 and 20 of
20 in control logic. The flag's own mutants, 18 of them on its lines, are all
caught by the saturation run or the clamp flag's unit testbench
(``make eco-mutants``), and the unit testbench passes on its own (``make
flag-unit``).

Failed or not checked
=====================

* The team's equivalence checker finds no relation between the patched
  netlist's registers and the changed RTL's within its budget, with either
  synthesis's stages as hints (``signoff/pending``, row ``equiv-eco``). The
  sign-off's equiv group proves the patched netlist against the changed RTL's
  netlist and its rtl group against the RTL, and ``make ECO= equiv`` proves
  the layout under the patch.
* The DRC deck ran on 120 of the die's 600 windows in each run, as before.
* The 1.41 GHz part's VDD drop of 1.72 %, as in release 1.2, was not traced.
* The Liberty views of release 1.3 were not read back into a top-level flow.

Run 15: the release
===================

Run 15 is ``make signoff`` and then ``make grade-1g5``, each with
``SIGNOFF_ARGS=--record``, in one fresh clone of commit 8025b44 (source
commit e740715), with an empty HOME and eight threads, 33 and 32 minutes.
Each rebuilt release 1.2's layout, found it equal to release 1.2's manifest,
patched it and ended in SIGNOFF PASS with 29 groups passed, the frozen group
among them. The recorded figures, ``frozen_cells_*`` included, came out equal
to runs 13 and 14's, so ``runs/signoff.csv`` did not change. Both manifests
equal the committed ones byte for byte (``cmp``), and every project check and
self-test passed in both grades, the floorplan check on the final DEF among
them.
