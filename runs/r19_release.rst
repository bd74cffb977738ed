==============================================
Runs 19 and 20: release 1.4 of both grades
==============================================

Release 1.4 is the all-layer revision of both grades with the clamp flag in
the RTL, 232 clock gates, leakage recovery after routing and the clock cells
moved off the rail ends (plan, section Power). Runs 19 and 20 are ``make``
with ``SIGNOFF_ARGS=--record`` in fresh clones of commit c3de7fe, with an
empty HOME and eight threads: ``make signoff`` (run 19, 1.41 GHz part) and
``make grade-1g5`` (run 20, 1.5 GHz grade), one after the other. Each built
its grade from the sources, ran the whole sign-off, wrote its hand-off
manifest (``r19_handoff_manifest.txt``, ``r20_handoff_manifest.txt``) and ran
every project check after it.

Both end in SIGNOFF OPEN. Every group passes, the lock included, except the
goals group, whose one miss is ``leakage_power_mw``. That item stands in
``signoff/pending`` and the sign-off printed the row's reason beside it, so
the row is read as intended. The record group is not judged in a recording
run. Release 1.4 is therefore **not signed off**::

    OPEN  goals        7 of 8 items passed, 0 s
            fail leakage_power_mw: 2.503 (at most 1.517) [open: the goal of 40 % under release 1.3 ...]
    SIGNOFF OPEN fomalhaut_icp_1g5 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals
=====

The goals compare with release 1.3's own figures (run 15, and run 16 for
its leakage). Standard-cell power is ``power_mw - macro_power_mw`` at the
workload, at each grade's own period.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Figure
     - Goal
     - 1.41 GHz part (run 19)
     - 1.5 GHz grade (run 20)
     - Release 1.3
   * - standard-cell power
     - 10 % under release 1.3
     - 23.972 mW (-23.4 %), met
     - 26.383 mW (-18.1 %), met
     - 31.315 and 32.226 mW
   * - ``leakage_power_mw``
     - 40 % under release 1.3
     - 2.480 mW (-2.7 %), missed
     - 2.503 mW (-1.0 %), missed
     - 2.549 and 2.529 mW
   * - standard-cell leakage
     - not a goal
     - 0.160 mW (about -30 %)
     - 0.183 mW (about -12 %)
     - 0.228 and 0.209 mW
   * - setup slack at sign-off
     - at least +5 ps
     - +14.1 ps, met
     - +6.8 ps, met
     - +23.7 and +11.2 ps
   * - hold slack at sign-off
     - at least +5 ps
     - +7.5 ps (FF), met
     - +6.4 ps (FF), met
     - +7.8 and +6.4 ps
   * - worst static drop
     - at most 1.5 % a rail
     - 1.20 % VDD, 1.26 % VSS, met
     - 1.26 % VDD, 1.32 % VSS, met
     - 1.72 % and 1.32 %
   * - SLVT share
     - reported (limit 28 %)
     - 7.3 %
     - 10.2 %
     - 18.4 % and 19.3 %

The 18 SRAM views leak 2.320 mW whatever the design does, which is more than
the leakage goal allows (1.529 and 1.517 mW), so the goal cannot be met. The
standard cells' own leakage fell by about 30 % and 12 %. The plan's section
Power gives the measures and ``r16_power.rst`` the breakdown behind them.

Layout
======

Both layouts repeat the working builds of the same sources figure for figure.
Run 19's figures equal run 18's (commit e9e3a28), since nothing that shapes
the part's layout changed after it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 19
     - Run 20
   * - placed standard cells, area
     - 89,281, 14,090.3 µm\ :sup:`2`
     - 88,517, 14,043.5 µm\ :sup:`2`
   * - flow's final slack at SS, hold at FF
     - +11.4 ps, +7.6 ps
     - +9.9 ps, +6.8 ps
   * - leakage recovery (``recover.rpt``)
     - 12.6 to 12.2 ps, 18,360 swaps
     - 8.1 to 7.7 ps, 16,882 swaps
   * - global-route overflow
     - 0
     - 1 track on 1 edge (listed)
   * - router markers, DRC on the deck's windows
     - 0, 0
     - 0, 0
   * - insertion delay at SS, all clock pins
     - 256.0 to 299.5 ps (skew 41.6 ps)
     - 265.9 to 295.2 ps (skew 27.0 ps)
   * - context file worst port slack
     - read +24.15, write +24.59, entry +32.51, retire +26.72 ps
     - read +24.77, write +22.78, entry +25.40, retire +25.16 ps

The grade's global route left one gcell edge one track into the capacity
held back for the detailed router, at x = 173.3 µm, y = 75.8 µm beside the
VDD strap's via stack under the east split macro, as the working build of
the same commit did (review row L9). The flow now starts detailed routing
from such a route, and the detailed router closed it with no violation in
seven rounds. The flow gate reads the overflow as listed
(``flow_route_overflow`` in ``signoff/pending``).

Both LEF abstracts equal release 1.1's byte for byte (SHA-256 ba60e89e...).
The static drop west of the west VDD stack, which the clock cells moved off
(review row W6), reads 2.16 mV at worst on a standard cell in run 19 (a port
buffer at x = 2.38 µm). No clock buffer or clock gate stands there.

Project checks
==============

Every project check and self-test that ``make signoff`` runs passed in both
runs: flow gate, insertion delay, context file, scan shift through all 16
chains, floorplan, clock pin polarity, the four-state reset check, the
hand-off constraints and manifest, the clamp flag's unit bench and mutants,
the gated units against release 1.3 (``gating-review``) and the scan clock of
all 232 clock gates (``scan-gates``).

Coverage and mutants, from the sign-off of both runs, against release 1.3's
(rebuilt with ``--only coverage`` from commit 1841475 for the branch figure):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4
     - Release 1.3
   * - lines
     - 100 %
     - 100 %
   * - branches
     - 99.765 % (1 of 426 missed)
     - 99.768 % (1 of 431 missed)
   * - mutants
     - 29 of 30
     - 28 of 30
   * - control mutants
     - 19 of 20
     - 20 of 20

The one branch missed in both is the same, the saturation of the drop count
at 0xFFFF in the slot allocator. The branch share reads 0.003 points lower
only because the dead load conditions removed from the RTL took five covered
branches with them. The control survivor 101 is the compare gate's enable
stuck at 1 in a search lane. The sign-off's proof leaves it undecided, and
``make mutant-proof`` (commit 220ba54, after these runs) proves that it
changes no output of the lane with ``scan_en`` low, from a start of zeros.
It stands in ``signoff/pending`` under ``control-mutants``.

Failed or not checked
=====================

* ``leakage_power_mw`` misses its goal in both grades, for the reason above.
* A first recording run of the part in a clone elsewhere on the machine, at
  commit d404ea3, found no locked limits to compare (lock group N/A) and was
  not kept as the release run. Its figures equal run 19's.
* The sign-off's rtl group passes with 22 of 69,607 compare points resting on
  20,000 random cycles, not on a proof (``u_point_path.transform.total``).
  The project's own equivalence run proves the final netlist equal to the
  RTL in CI.
* The leakage recovery stage times setup at SS only and does not check hold
  at FF (review row W5). The final stage and the sign-off read hold at FF at
  +7.6 and +7.5 ps (part) and +6.8 and +6.4 ps (grade).
* Power and drop rest on the SRAMs' Liberty figures, so they are estimates.
  The DRC deck ran on 120 of the die's 600 windows.
* ``make mutant-proof`` and its self-test came after commit c3de7fe, so these
  runs did not run them.
