=========================
fomalhaut-icp open items
=========================

fomalhaut-icp is signed off at release 1.5 in both grades, the 1.41 GHz
part and the 1.5 GHz grade ``fomalhaut_icp_1g5``, and at release 1.6 as the
five-lane derivative ``fomalhaut_icp_l5``. What those sign-offs leave open,
or do not cover, is listed here with its reason. Two of the items
stand in ``signoff/pending`` as well, under the keys ``control-mutants`` and
``flow_route_overflow``. The releases and their runs are described in
``releases.rst``.

Open
====

* the context file's whole placed area is not measured. The flat layout
  keeps the file's names on its storage alone, so ``make context-file``
  reports the storage's placed area (3,024 cells and 1,099.8 µm\ :sup:`2`
  in the part and the grade, 3,780 cells and 1,374.7 µm\ :sup:`2` in the
  derivative), and the whole file's area, with the logic of its read,
  write, entry and retire ports, from the synthesis that keeps every
  module, before scan (1,430.1 µm\ :sup:`2` with 549.0 of port logic at
  four lanes, 1,787.8 µm\ :sup:`2` with 686.4 at five; ``doc/plan.rst``).
  The port logic, the file's known routing risk, is therefore not located
  in the layout
* the derivative's twelve bench runs take 40.2 s together alone and 44 s in
  run 26's bench group, against the sign-off's guide of 40 s (the part's
  take 34.3 s), because the saturation
  run's 17,058 points alone take 17.3 s at five lanes. The bench group
  passes with a note, and the mutant and gate-level groups repeat the runs
* the derivative's standard-cell leakage is 0.132 mW against its goal of
  0.137 mW (run 26). The eight SLVT trunk levels that bring its clock tree
  within the flow's insertion limit add about 44 µW against the first pass,
  so a later change that adds clock buffers has little room
* the derivative's clock skew is 42.3 ps at SS on extracted wires (the
  project's check, run 26), against 26.8 ps in the part. The east surfel
  macros' taps land 20 to 30 ps after the registers' mean, because no tree
  net within reach arrives early enough, and the 12-level tree spreads the
  flops by 33.5 ps. Setup and hold meet their goals with it, so it is not
  closed
* the interface's bounds after ``rst_n`` alone (10th and 36th ``ring_clk``
  edge) hold for the synchronizers as simulated, and the two cuts of
  ``rst_n`` during a copy that the bench makes reach both branches only
  because the copy lands at the fifth clock edge after the update, which
  the bench does not assert. The drained boundary's latencies are checked
  to the cycle, so a retimed boundary needs the interface and the bench
  changed together
* the mutant check of releases 1.4 and 1.5 catches 29 of 30 and 19 of 20 in
  control logic, against release 1.3's 28 of 30 and 20 of 20. The sign-off's
  version 1.6d was tried on them again in run 21, and on the part's mutant
  group alone at commits a7c96ad, fd5bbf0 and 1c41c30
  (``runs/r27_eco_base.rst``),
  and left them as before.
  The survivors cannot fail a bench run: the search core's empty flag
  (``search_core.v`` line 204), which changes no output but which the
  sign-off's proof does not decide, and which rests on the argument and the monitor of run 5
  (``runs/r05_surviving_mutants.rst``), and the compare gate's enable stuck
  at 1 in a search lane (``search_lane.v`` line 844), which ``make
  mutant-proof`` proves changes no output of the lane with ``scan_en`` low
  (``signoff/pending``, ``control-mutants``)
* the sign-off DRC runs its deck on 120 of the die's 600 windows, drawn by
  seed, so the other windows are not checked in a run (not covered)
* the SRAMs have a typical timing view only, so every path through them is an
  estimate, and the drop analysis adds the specification's SRAM power to the
  views' own (5.14 mW for each surfel macro and 4.34 mW for each split macro
  at 709 ps, 95.4 mW for the 18 at 666 ps), which makes power and drop
  estimates too (neither is covered)
* the sign-off's proof against the RTL leaves 22 bits of the transform's
  ``total`` to random simulation, and the project's equivalence check covers
  them at every output and SRAM pin of each grade's final netlist but not
  register by register (``runs/r06_outline.rst``, ``runs/r08_grade_1g5.rst``)
* both sign-off proofs hold ``scan_en`` at 0, which the scan shift simulation
  covers in part
* neither proof compares ``scan_out``, which the scan shift simulation covers
  in shift, and its functional value is not covered
* crossings were not searched in ``shift``, which the floorplan check's test
  of one clock for each chain covers
* the crossing search takes clock-timed inputs as synchronous, as the
  specification has it, and how the top level drives them is not covered
* the crossing check sees structure only, and the stability of held data is
  covered in part by the bench's ring runs and the one-period path bound
* the resets have a maximum delay and no port budget, which the crossing
  check of their synchronizers covers
* ``constraints/shift.sdc`` is not read by the main mode, which the timing of
  ``shift`` as a mode of its own covers
* fanout has no limit in Liberty or the constraints (not covered)
* one set of RC rules serves the slow and the fast corner (not covered)
* glitch power is left out of the power and the drop (not covered)
* the drop is static, from ideal supplies at the M9 pins (not covered)
* the clock nets with the clock tree's double-spacing rule are checked at the
  LEF's spacing only (not covered)
* no antenna check, because the kit has no antenna rules (not covered)
* DRC and LVS see the SRAM macros only as their LEF pins (not covered)
* LVS extracts no device, because ASAP7 has no LVS deck (not covered)
* DRC markers in the rules that stock blocks break too are not judged
  (89,739 in 17 rules in run 19, 94,469 in 17 rules in run 20; not covered)
* 4 coverage points in constant functions or switched-off code are not
  counted (not covered)
* the four listed unread inputs (``pt_tdata[63:60]``) are covered by the
  bench, which fills them in every run
* no fault special to the design is planted for the sign-off, and the
  self-tests of the project's own checks cover those checks only
* the rebuilt group has no committed view to judge, and the hand-off
  manifests, repeated byte for byte by run 10, stand in
* in the configurations of the frozen design (``ECO=``) the frozen group has
  nothing to judge, because they freeze nothing
* the record group has judged no run of releases 1.2 and 1.3, whose runs
  wrote the figures; the manifests that release 1.3's runs repeated byte for
  byte stand in
* the record group takes no figure of the frozen group, so release 1.3's
  configurations copy its cell counts into goals of their own names
  (``frozen_cells_added`` and the like), which it records
* the team's equivalence checker leaves release 1.3's patched netlist
  undecided against the changed RTL (row ``equiv-eco`` of release 1.3's
  ``signoff/pending``). The sign-off's equiv and rtl groups prove it, and
  release 1.3's CI proves the layout under the patch
* the two spare flops that release 1.3 uses are outside the scan chains, so
  about 90 stuck-at faults of the patch (0.01 % of the design) are reached only
  by capture into ``sum_tdata[56]`` (``runs/r13_flag.rst``)
* the spare stage's comment gives the wire of its 27 µm reach as 0.9 kΩ and
  4.7 fF, where the platform's figures give 1.25 kΩ and 5.0 fF, and 0.6 % of
  the cells lie up to 33 µm from an island; the script stays as released
  (review row P4)
* the levels group has nothing to judge, because the block is flat
* the recording runs 8 and 9 compared no figures, which run 10's record
  groups cover, and run 8's clone stood apart from the lock, which run 10
  and CI's source checks of the grade compared
* the LEF abstract obstructs M1 to M9 over the whole outline and exposes only
  the M9 straps as supply pins, so the top level connects the block from
  above M9 (integration notes)
* margins: the grade's setup is +11.0 ps and its hold at FF +8.0 ps in
  release 1.5's sign-off, and the 1.41 GHz part's +12.9 ps and +7.2 ps,
  against the goal of +5 ps
* release 1.4 is not signed off: its leakage goal was out of reach, because
  the SRAM views leak 2.320 mW of release 1.3's 2.549 mW, while the goal
  allowed 1.529 mW; release 1.5 restates the goal on the standard cells
* CI's time is near the 30 minutes aimed at. ``make ci`` from a clean
  checkout with an empty HOME passed in 33 minutes at commit 1bd2574, in
  26.9 minutes (1,614 s) at commit cc07cc2, which adds the derivative's bench
  to it, and in 26.7 minutes (1,600 s) at commit 68515db, and in 33.5 minutes (2,010 s)
  at commit 8d2f67e, which adds the bench self-test, with the part's final
  DEF equal to run 21's. At commit ba4eea8, which adds the check that the
  part's rebuilt layout repeats release 1.5's manifest, it passed in 19.4
  minutes (1,163 s) on a newer machine of the same kind, so the time
  follows the machine more than the steps. The leakage recovery stage times both corners and guards each
  swap's loads, and takes about 5 minutes of it, against 1.5 before
* the grade's SRAM clock taps land up to 28 ps after the register mean at
  the clock tree stage, and the stage goes on (review row V8); no path
  fails by it
* the sign-off reads the surfel macros' read paths about 12 ps slower than
  the flow does (+12.9 against +24.9 ps at SS on the part's worst path into
  the crossbar, run 21), as release 1.4's 13.8 ps; the two extractions were
  not correlated on that path, and the recovery stage keeps its 25 ps guard
  for it
* release 1.4's builds of the grade left one gcell edge one track into the
  capacity held back for the detailed router, which then routed it with no
  violation (``signoff/pending``, ``flow_route_overflow``; review row L9);
  run 22's global route had no overflow, and the row stays for the flow
  gate's rule of at most two such edges
* the hand-off views are read back into a small top level at SS and FF in
  the functional mode (``make readback``), with no wire outside the block;
  the 1.5 GHz grade, TT, the shift mode and the abstract's use in a
  floorplan were not read back. The released views of releases 1.0 to 1.5
  keep reset setup arcs that count the synchronizer's clock latency
  (review row K5)
* the rate of ``LANES``/48 needs the CPU to build the map tree in the frame
  that puts the street's up direction on the diagonal of the axes (review
  row T1) and at least a quarter of a scan's points inside the box at four
  lanes (row T2); the integration notes give both as the CPU's duties
* in the new map frame the conflicts run's slowest query takes 164 lane slots
  and 14 backtracks, against 270 and 25 before, so it stresses the reorder
  buffer less

Closed
======

* specification, reference model and the twelve bench runs generated from
  it, with the map frame and the drop-share bound of review rows T1 and T2
* the full RTL at ``LANES = 4``; every bench run passes on the RTL and in
  gate-level simulation of both netlists, with 100 % of lines and 99.8 % of
  branches covered
* floorplan at 3:2 and 62 %, placement, clock tree, routing with no overflow
  and no router marker, fill and the GDS merge, with positive setup and hold
  slack in ``func`` and ``shift`` at SS, TT and FF
* equivalence of the final netlist with the RTL, LVS, crossings, DRC on the
  deck's sampled windows, and static IR drop on both rails
* the project's own checks: flow gate, insertion delay, context file, scan
  shift through all 16 chains, floorplan, clock pin polarity, the four-state
  reset check, and the hand-off constraints against the flow's own
* hand-off views with a manifest tied to the sign-off run
* the 1.5 GHz grade at 666 ps from the same RTL, netlist and scripts, signed
  off with every group and project check of the 1.41 GHz part, its budgets
  worked through before closure (review rows G1 to G9), and a LEF abstract
  equal to the 1.41 GHz part's
* the row ends beside the split macros fed from both sides, which took the
  worst VDD drop from 1.76 % (release 1.0) to 1.20 %
* signal pins fixed at release 1.0's places in both grades
* 49 islands of spare cells in both grades (release 1.2), counted apart by
  the floorplan and clock polarity checks, with the spare stage's report and
  picture
* status bit 56 by a metal-only ECO on release 1.2 (release 1.3): the changed
  RTL and tests as a patch to a copy of the frozen sources, the spares
  connected and only the changed nets routed, no cell added, removed, moved or
  resized, the layout under the patch held to release 1.2's manifest, the
  patch's timing before and after at SS and FF, all 18 of the flag's mutants
  caught with its unit testbench, and the review rows P1 to P10 and C1 to C9
* the setup lost from release 1.0 to 1.1, traced to the flow's spread
  (``runs/r11_spares.rst``)
* release 1.4 (runs 19 and 20): the clamp flag in the RTL, 232 clock gates,
  leakage recovery after routing, standard-cell power 23.4 % and 18.1 %
  under release 1.3, setup and hold of at least +5 ps and a drop of at most
  1.5 % on each rail, pins, outline and LEF abstract equal to release 1.1's,
  hand-off views with manifests; the scan clock of every clock gate at RTL
  (``make scan-gates``), the gated units against release 1.3 (``make
  gating-review``), and review rows W1 to W7 and L7 to L9, of which L9
  stays open
* the part's VDD drop of releases 1.2 and 1.3 (1.72 %), traced to two
  clock-tree buffers on the one-side-fed west rail and back at 1.20 % with
  the clock cells moved past the rail stack
* release 1.5 (runs 21 and 22): the clock tree in LVT with an SLVT trunk,
  the leakage goal restated on the standard cells and met, standard-cell
  power under release 1.4's goal, setup and hold of at least +5 ps and a
  drop of at most 1.5 % on each rail, pins, outline and LEF abstract equal to
  release 1.1's, hand-off views with manifests, and review rows V1 to V7 and
  V9, W5 (hold at FF in the recovery stage), L8 (its cause found and fixed)
  and L10 (parasitics before constraints)
* release 1.6 (run 26): the five-lane derivative signed off from a fresh
  clone with its own bench alone, with its outline in the locked limits,
  setup and hold of at least +5 ps, a drop of at most 1.5 %, the part's
  standard-cell power and leakage goals, hand-off views with a manifest
  and the views read back into a top level, and review rows K1 to K5
