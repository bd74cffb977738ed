=====================================================================
Runs 25 and 26: release 1.6 of the five-lane derivative
=====================================================================

Run 26 is the release run of ``fomalhaut_icp_l5``. It ran ``make
derivative-l5 THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
d9e4153 with an empty HOME, from synthesis through the whole sign-off, the
manifest and every project check. It wrote the derivative's rows of
``runs/signoff.csv`` and ``runs/r26_handoff_manifest.txt``. The derivative's
own bench is the only bench in its configuration now, and the configuration
carries the locked outline goal and release 1.6's goals.

Run 25, the same command in a fresh clone of commit 47436b6, ended its
sign-off in SIGNOFF PASS with the same figures, but the project checks after
it stopped at the bench self-test. ``make derivative-l5`` calls ``make
DERIVATIVE=l5 signoff``, and that sub-make took ``LANES`` from the
environment, where the flow had exported the part's 4. The bench checks of
the chain (``busy-reset``, ``bench-selftest`` and the like) were therefore
built at four lanes around the five-lane RTL, and the bench's own count of
held points failed in every self-test of ``+test=conflicts``::

    configured_early: not caught in conflicts, BENCH FAIL conflicts: 35 points taken while every context was busy, expected 29 (cycle 8171)

The synthesis reads the lane count from the wrapper alone, so run 25's
netlist and final DEF equal the working tree's builds at five lanes byte for
byte (DEF sha256 ``739654d3e2a1e7e3``). The same leak ran the bench checks
of run 24's chain at four lanes too; those checks passed there, and row D3's
runs at five lanes were made directly. Commit d9e4153 sets ``LANES`` in the
Makefile alone.

The release run's sign-off ends as follows::

    PASS  bench        16 of 16 items passed, 130 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  ir           2 of 2 items passed, 1812 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... die_area_um2=61182 ... power_mw=115.85 period_ns=0.709 setup_slack_ns=0.014868 hold_slack_ns=0.006118 ... standard_cell_power_mw=24.832 standard_cell_leakage_mw=0.13231
    SIGNOFF PASS fomalhaut_icp_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals group read each goal against its bound::

    die_area_um2 61182 (at least 60800, at most 61800)
    standard_cell_power_mw 24.832 (at most 28.18)
    standard_cell_leakage_mw 0.13231 (at most 0.137)
    setup_slack_ns 0.014868 (at least 0.005), hold_slack_ns 0.006118 (at least 0.005)
    ir_drop_pct 1.2553 (at most 1.5), bench_lane_cycles_per_query 44.93 (at most 48)

The mutant group drew 30 mutants over all modules and 20 in control logic
and caught 27 and 18 with the design's own bench. Its survivors are 12 (a
constant in the transform's ``products_valid`` reset, whose phantom row
rewrites only outputs that every real point writes again), 20 (map bit 114,
which the interface now says is never read), 28 (the search core's empty
flag, as argued in run 5), 95 (which of the two outcomes of ``rst_n`` during
a copy follows, which the interface leaves open) and 101 (the reset value of
the normal-equation unit's ``first_rows_busy``, which by a reading of its
logic only opens a clock gate early). The arguments are readings of the RTL
and the passing runs' logs; no proof was run on these five.

The clock tree
==============

The first pass's tree stage missed setup by 77 ps and took its own repair
back (run 23). Its worst path ran from the retire unit's slot register to
the reorder buffer's filled flags. The launching register sat under a gated
branch that the tree builder had moved 86 µm from the placer's spot, so it
launched 55 ps after the capture. On the way, a NOR2xp33 drove 8.3 fF at 371
ps of slew into the enable of another clock gate, which the builder had
moved 42 µm away from its enable logic. Of the 254 gates, the builder moved
182 by more than 20 µm, each toward its registers.

We tried the tree stage alone on run 23's placed database, reading the
stage's own reports at SS on placed wires (four threads, which repeat the
eight-thread result exactly).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree stage
     - Setup before repair
     - Setup after repair
     - Latest flop, SRAM
     - Flop skew
   * - first pass (builder places the gates, 4 SLVT levels)
     - -77.0 ps
     - -77.0 ps, taken back
     - 370.2, 372.3 ps
     - 37.3 ps
   * - every gate held at the placer's spot
     - -48.4 ps
     - +2.5 ps
     - 402.3, 407.7 ps
     - 45.3 ps
   * - as above, 6 SLVT levels
     - -44.8 ps
     - +4.9 ps
     - 390.8, 396.0 ps
     - 47.8 ps
   * - gates over 40 µm from their registers or under 250 ps of enable
       slack held (109)
     - -57.7 ps
     - +8.0 ps
     - 396.4, 411.1 ps
     - 28.8 ps
   * - every gate moved to its registers' centre and held
     - -95.3 ps
     - +2.3 ps
     - 399.6, 395.6 ps
     - 29.0 ps
   * - builder places the gates, 7 SLVT levels
     - -78.9 ps
     - +0.1 ps
     - 352.3, 359.8 ps
     - 32.1 ps
   * - builder places the gates, 8 SLVT levels
     - -81.5 ps
     - -49.9 ps, taken back
     - 347.3, 354.8 ps
     - 30.8 ps
   * - gates with 250 ps of enable slack moved to their registers, enable
       drivers repaired, 7 SLVT levels
     - -55.7 ps
     - +3.7 ps
     - 345.6, 359.9 ps
     - 28.6 ps
   * - as above, 8 SLVT levels (taken)
     - -56.0 ps
     - +9.4 ps
     - 339.2, 350.8 ps
     - 26.2 ps

Holding the gates lets the stage's repair finish, but the builder balances
every branch to the latest gated one, and a gate held beside its enable
logic, up to 185 µm from its registers, makes that branch late. Moving the
gates to their registers without repairing their enables, or with the
builder free, leaves the long enable wires. Deeper SLVT alone shortens the
tree, but whether the repair then finishes changed from seven levels to
eight, so it is no fix. Moving the 236 gates with 250 ps of enable slack to
their registers' centre and repairing their enable drivers before the tree
is built takes the miss before repair to -56 ps, and the repair then
closes it. The 18 gates with less stay, and eight SLVT levels put the
latest pin 29 ps under the flow's limit of 380 ps on placed wires. The
other SLVT levels cost leakage (below). ``flow/cts.tcl`` does this for the
derivative only, so the part and the grade build as before.

The derivative's skew on extracted wires is 42.3 ps at SS (the project's
check), against 26.8 ps in the part. Most of it is the east surfel macros'
taps, which land 20 to 30 ps after the registers' mean because no tree net
within reach arrives earlier. The flops alone spread by 33.5 ps over a
12-level tree. We did not close it, because setup and hold meet their goals
with it, and moving the taps earlier would take them onto the trunk's
shared nets.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Worst setup at SS, hold at FF
     - Notes
   * - placement
     - +18.3 ps
     - as run 23
   * - clock tree
     - +9.4 ps, +4.0 ps
     - -56.0 ps before the stage's repair; 236 gates moved, 18 kept; latest
       pin 350.8 ps at SS on placed wires
   * - global route
     - +13.2 ps, +6.5 ps
     - no overflow
   * - detailed route
     - +9.4 ps, +6.2 ps
     - 0 router violations, 0 antenna violations (flow's extraction)
   * - timing ECO
     - +9.4 ps, +6.2 ps
     - one cell, three nets routed again
   * - leakage recovery
     - +12.7 ps, +6.2 ps
     - 20,714 cells swapped to a slower flavour, 3,041 clock cells left alone
   * - final
     - +12.7 ps, +6.2 ps
     - 98,186 standard cells, 0 router violations, 0 unrouted nets

The final DEF's SHA-256 is ``739654d3e2a1e7e3`` in runs 25 and 26 and in a
build of the same sources in the working tree before them. The LEF abstract
equals run 24's byte for byte. Every project check and self-test after the
sign-off passed in run 26, among them the read-back of the views at SS and
FF, the bench self-test at five lanes, the busy-reset run and the insertion
check (latest pin 317.7 ps at SS against 360 ps). The whole command took 61
minutes.

Sign-off figures
================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 23 (first pass)
     - Run 26
   * - setup at SS
     - +11.5 ps
     - +14.9 ps (``func``), surfel bank 4's read data to lane 3's
       ``execute_data[18]``; the flow read +12.7 ps
   * - hold at FF
     - +5.9 ps
     - +6.1 ps; +22.5 ps at SS
   * - setup in ``shift`` at SS
     - +453.6 ps
     - +462.7 ps
   * - insertion and skew (the project's check, extracted wires)
     - 338.3 ps at SS, skew 40.5 ps
     - 317.7 ps at SS (bank 14's clock), skew 42.3 ps (flops 33.5 ps)
   * - port skew
     - 23.6 ps
     - 16.8 ps at SS against 35.45 ps
   * - static drop
     - 1.19 % VDD, 1.26 % VSS
     - 1.19 % on VDD (8.31 mV at bank 2), 1.26 % on VSS (8.79 mV at
       bank 11), goal 1.5 %
   * - power at the workload
     - 115.77 mW
     - 115.85 mW, 91.01 mW of it the SRAMs'
   * - standard-cell power (goal 28.18 mW)
     - 24.74 mW
     - 24.83 mW
   * - standard-cell leakage (goal 0.137 mW)
     - 0.089 mW
     - 0.132 mW
   * - SLVT share
     - 5.2 %
     - 5.3 % of the standard cells (limit 28 %)
   * - placed standard cells
     - 98,495
     - 98,186, 15,549.9 µm\ :sup:`2`
   * - die
     - 302.940 x 201.960 µm
     - the same, 61,181.8 µm\ :sup:`2` (goal 60,800 to 61,800)
   * - mutants, design's own bench
     - 24 of 30, 18 of 20 in control logic
     - 27 of 30, 18 of 20
   * - lane cycles a query (limit 48)
     - 44.93
     - 44.93

The leakage rose by 44 µW from the first pass. The tree's eight SLVT levels
hold 790 buffers, against 29 in the first pass's four, and the recovery
stage leaves clock cells alone. It stays under the goal by 4.7 µW, which the open items note.

Rate at four and five lanes
===========================

The workload sets nothing of the lanes. Both lane counts take about nine
cycles a query there, the normal-equation unit's rate, so the workload's
figure of 44.93 lane cycles a query (limit 48) shows the unit. Scan 2 of the
bank-conflict run is bound by the lanes at both lane counts, and ``make
rate-probe`` gives it as follows (the bench of commit 47436b6).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Four lanes
     - Five lanes
   * - workload, cycles a query (bench)
     - 9.02
     - 8.99
   * - workload, lane cycles a query (bench figure)
     - 36.07
     - 44.93
   * - normal-equation unit, workload
     - one result in 9.24 cycles
     - one result in 9.22 cycles
   * - conflicts scan 2, cycles a query with every context in use
     - 44.34
     - 36.94
   * - conflicts scan 2, lane slots moved a cycle
     - 3.70
     - 4.44
   * - conflicts scan 2, cycles a query over the scan
     - 51.38
     - 45.23
   * - conflicts scan 2, lost split grants
     - 6.9 % of lane slots
     - 10.5 % of lane slots

The fifth lane gives 20 % where the lanes bound the rate, against the ideal
25 %, and split-bank arbitration takes the rest. It is no fault.

Context file
============

The context file (30 entries, 12 ports) was reported by ``make
DERIVATIVE=l5 context-file`` on the final database with the flow's
extraction at SS::

    storage cells 3780, area 1374.7 um2, placed within 134.8 x 148.0 um
    read port worst slack 25.20 ps
    write port worst slack 25.07 ps
    entry port worst slack 25.36 ps
    retire port worst slack 25.55 ps

``doc/l5_layout.png`` is run 26's layout and ``doc/l5_clock_tree.png`` its
clock network by flavour (SLVT red, LVT green, clock gates yellow), both
drawn by the flow's final stage.

Not checked
===========

* The trials above ran the tree stage alone on run 23's placement, and only
  the chosen setting was taken through routing.
* The read-back (``make readback``) covers SS and FF in the functional mode,
  with no wire outside the block.
* The rate figures come from the bench's runs under the probe, not from the
  gate-level netlist.
