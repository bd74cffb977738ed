============================================================
Runs 23 and 24: first full pass of the five-lane derivative
============================================================

Run 23 takes ``fomalhaut_icp_l5`` from its first synthesis to GDS and
through its whole sign-off. The layout was built stage by stage with ``make
DERIVATIVE=l5`` at eight threads in ``build/l5``, from the sources of commit
a9a9816 (flow and RTL; later commits before the sign-off changed only the
hand-off constraint writer, the benches' defines and the documents). The
sign-off ran as ``make DERIVATIVE=l5 SIGNOFF_ARGS=--record signoff`` from
commit 456d428, which wrote the derivative's rows of ``runs/signoff.csv``.
No stage was tuned for the derivative: every setting is release 1.5's.

The sign-off ends in SIGNOFF FAIL on the mutant check alone::

    FAIL  mutants      1 of 2 items passed, 711 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL fomalhaut_icp_l5 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, layout, power, drop, crossing, equivalence and gate-level
group passed, and the bench group ran all twelve runs at five lanes.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Worst setup at SS, hold at FF
     - Notes
   * - synthesis
     - estimate misses by 91 ps
     - 80,362 cells, 24,375 registers (the part: 72,834 and a 60 ps
       estimate)
   * - floorplan
     - 
     - die 302.940 x 201.960 µm, core 298.836 x 197.640 µm, 732 rows,
       62.6 % starting utilization, spine 128.79 µm, bands 29.64 µm
   * - placement
     - +18.3 ps
     - 88,847 standard cells and 4,488 taps, SLVT 12.1 %
   * - clock tree
     - -77.0 ps, +3.6 ps
     - repair taken back by the resizer (below); 12 levels, insertion
       372.3 ps at SS on placed wires
   * - global route
     - +17.1 ps, +6.5 ps
     - no overflow; the spine's demand by layer is in the plan (Five-lane
       derivative, Known risk)
   * - detailed route
     - +15.8 ps, +6.2 ps
     - 0 router violations, 0 antenna violations
   * - timing ECO
     - +16.3 ps, +6.2 ps
     - no change: setup met with 10 ps and hold with 6 ps
   * - leakage recovery
     - +16.4 ps, +6.0 ps
     - 21,429 cells swapped to slower flavours, 3,030 clock cells left
   * - final
     - +16.4 ps, +6.0 ps
     - 98,495 standard cells (15,534.9 µm\ :sup:`2`) without taps and
       fill, 0 router violations, 0 unrouted nets

The tree stage's repair made the setup miss worse and took itself back
(``cts.log``: "The repair is taken back ... it ended worse than it began").
The worst path ran from the retire unit's slot register, under a gated
branch three buffers deep, to the reorder buffer's filled flags, with a
NOR2xp33 driving 8.3 fF at 371 ps of slew. Launch came 55 ps after capture.
The global route's repair, on routed wires, mended it and every other miss
(WNS +10.7 ps after its first pass), so no change was made. A slack this far
under at the tree stage is worth watching in closure, because a stage that
starts there depends on the next stage's repair.

Sign-off figures
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 23
   * - setup at SS
     - +11.5 ps (``func``), surfel bank 14's read data to lane 4's
       ``execute_data_upper[3]``; the flow read +16.4 ps at its worst
       endpoint
   * - hold at FF
     - +5.9 ps (``func`` and ``shift``); +22.3 ps at SS
   * - setup in ``shift``
     - +453.6 ps at SS
   * - insertion and skew (the project's check, extracted wires)
     - latest pin 338.3 ps at SS (bank 15's clock), skew 40.5 ps; 220.2 ps at
       FF; limit 360 ps (specification 380 ps)
   * - port skew
     - 23.6 ps at SS against 35.45 ps
   * - static drop
     - 1.19 % on VDD (8.31 mV at bank 2), 1.26 % on VSS (8.79 mV at
       bank 11), against 2 %
   * - SLVT share
     - 5.2 % of the standard cells (limit 28 %)
   * - context file
     - 3,780 storage cells, 1,374.7 µm\ :sup:`2` placed within 134.8 x
       148.0 µm; worst slack at SS: read +25.08 ps, write +25.01 ps, entry
       +27.02 ps, retire +26.33 ps (flow's extraction)
   * - cells
     - 98,495 placed standard cells without taps and fill (the plan's
       estimate was about 99,500); the size check counts 80,248 logic
       cells against its ceiling of 199,500
   * - power at the workload (TT)
     - 115.77 mW, 91.04 mW of it the SRAMs' with the specification's
       figures; standard cells 24.74 mW; leakage 2.409 mW, 0.089 mW of it
       the standard cells'
   * - rate
     - 44.93 lane cycles a query over both scenes (45.85 crossing, 44.03
       plaza) against 48; the model's figure for the same queries is 29.2
       and 29.3 lane slots, and the rest is retries and waiting behind the
       normal-equation unit's one result every nine cycles
   * - coverage
     - 100 % of lines, 99.77 % of branches
   * - mutants
     - 24 of 30 over all modules (80 %, bar 85 %), 18 of 20 in control
       logic (90 %, bar 70 %)
   * - DRC
     - 0 violations in the 131 windows of 651 that the deck ran; 92,902
       markers in 17 rules that stock blocks break too

Against the part's release 1.5 (run 21) the derivative has 10.1 % more
standard cells, 9.7 % more standard-cell area and 0.2 % more power at the
workload, with 1.4 ps less setup and 1.3 ps less hold at sign-off.

Project checks
==============

After the sign-off these ran on run 23's database and passed: the flow gate,
the insertion check and its self-test, the context file report and its
self-test, the scan shift through all 16 chains, the floorplan check and
both its self-tests, the clock polarity check and its self-test, the SLVT
self-test, the four-state reset check and its self-test, the busy-reset run
and its self-test, the hand-off constraint comparison and its self-test, the
clamp flag's unit bench and mutants, the gating review and its self-test,
the scan gate check and its self-test, the mutant proof and its self-test,
and the equivalence proof of the final netlist against the RTL.

The scan shift's self-test first passed on a broken copy: it tied the
netlist's first scan input high, which in the derivative's netlist is a
spare flop's tie, so no chain was cut. It now cuts the first chain flop's
input (commit 76f86a2) and fails as it must.

The hand-off manifest was not written, because the run is not signed off and
the manifest writer refuses a folder with a build input left uncommitted.

What closure needs
==================

* Verification: the mutant draw over all modules needs two more caught. The
  survivors are the transform's ``products_valid`` reset value, the core
  configuration's ``configured`` set held at 1, bit 114 of a surfel word
  inverted at bank 12's write pins, bit 2 of the status word's tag held at
  0, the boundary settle term held at 1, and the search core's empty flag
  (release 1.3's known survivor). None of the twelve runs changes, so the
  tests go into an extra bench of the derivative (run 24, below).
* Timing: none needed at sign-off (+11.5 ps setup, +5.9 ps hold). The tree
  stage's repair and the surfel read path's extraction gap (above +24.9 ps
  in the flow, +11.5 ps at sign-off) are the margins to watch.
* Layout and power: none. Drop, slew, capacitance, port skew, insertion and
  DRC passed on the first pass.
* Documents: the derivative's outline goes into its locked limits next, from
  this run (302.940 x 201.960 µm at 62.6 %).

Run 24: the extra bench, from a fresh clone
===========================================

Commit cf4894b adds ``tb/extra/derivative_extra_tb.sv`` as the derivative's
``[[extra_bench]]``, with two runs. ``config_status`` reads the status bytes
after power-up, after each reset alone and under configuration tags 5 and 14,
which between them set and clear every tag bit; it catches survivors 17 and
21. ``map_race`` offers a map load 6, 5, 4 and 3 cycles after the previous
load's TLAST beat, so that at 4 cycles it meets the scan boundary as its hold
ends; it catches survivor 23, whose stale drained sample raises
``map_tready`` while a scan is open. Both pass on the RTL, also from random
starts, and each failed on a hand-made copy of the RTL with its mutant in.

Run 24 is ``make derivative-l5`` with ``SIGNOFF_ARGS=--record`` in a fresh
clone of cf4894b with an empty HOME and eight threads. It rebuilt the
derivative from its sources (every stage's output equal byte for byte to run
23's, final DEF sha256 ``d3ea357c0df5da1f``), ran the whole sign-off, wrote
the hand-off manifest (``r24_handoff_manifest.txt``) and ran every project
check and self-test after it, in 59 minutes 55 seconds::

    PASS  mutants      2 of 2 items passed, 1401 s
            all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS fomalhaut_icp_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure is run 23's. The sign-off notes that the design's own
bench alone catches 80 % of the draw over all modules, and that is what binds
at a release, so the derivative's release must bring these runs into its own
bench. Coverage by the design's own bench alone stays at 100 % of lines and
99.8 % of branches.

The five survivors left change no output that the specification fixes:

* 12, ``products_valid`` set during reset: ``products_row`` loads 0 from the
  second reset edge, so the phantom row that leaves after the release writes
  only ``out_x`` and ``inside_x``, which every real point writes again before
  its own valid. The transform's empty flag is wrong only in reset and for
  two cycles after it, and the boundary control reads it only in HOLD,
  thousands of cycles later. A reset of a single edge, which the
  specification's minimum of three forbids, could let a phantom point out.
* 20, bit 114 of bank 12's write data inverted: bits 127:108 of a surfel
  word are stored and never read. The lanes use bits 59:0 and the reorder
  buffer bits 107:60, 52:40, 32:20 and 12:0.
* 28, the search core's empty flag held at 1: the argument of run 5
  (``r05_surviving_mutants.rst``) holds on this RTL, and a monitor on a copy
  of the RTL found no exception over all twelve runs and both extra runs
  (about 469,000 cycles) after the first reset.
* 101, the normal-equation unit's ``first_rows_busy`` set in reset: it only
  opens the clock gates of ``first_sum``, ``first_carry`` and for one cycle
  ``first_product``, and every read of ``first_product`` follows its own
  correspondence's loads.
* 95, ``cfg_ack`` without its reset: it falls one edge later, or rises for
  one cycle when a copy meets the start of a reset. That only picks which of
  the two specified outcomes of ``rst_n`` during a copy happens, and both end
  with the same configuration; only the time at which the status flags
  change differs, which the specification leaves open.

