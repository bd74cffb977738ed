==============================================
Runs 21 and 22: release 1.5 of both grades
==============================================

Release 1.5 cuts the standard cells' leakage by building the clock tree from
LVT buffers with an SLVT trunk (plan, section Clock tree threshold voltage),
and signs off against the restated leakage goal. Runs 21 and 22 are ``make``
with ``SIGNOFF_ARGS=--record``, each in a fresh clone with an empty HOME and
eight threads: ``make signoff`` (run 21, 1.41 GHz part) from commit 0230d47,
and ``make grade-1g5`` (run 22, 1.5 GHz grade) from commit 89adf7a. The two
commits differ only in the grade's default trunk depth in ``flow/flow.mk``
(five SLVT levels against the part's four), and the part's content stamps
and layout are the same from either. The grade's clone built its layout
(``make GRADE=1g5 handoff``) while run 21's project checks ran, and its
sign-off started once run 21's sign-off had ended. Each run built its grade
from the sources, ran the whole sign-off, wrote its hand-off manifest
(``r21_handoff_manifest.txt``, ``r22_handoff_manifest.txt``) and ran every
project check after it.

Run 21 ends in SIGNOFF PASS, with 28 groups passed, the lock and every goal
included::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fomalhaut_icp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 22 ends in SIGNOFF PASS in the same way::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fomalhaut_icp_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.5 is therefore **signed off** in both grades.

Goals
=====

The goals compare with release 1.3's sign-off (runs 15 and 16) and release
1.4's (runs 19 and 20). Standard-cell power is ``power_mw - macro_power_mw``
at the workload, at each grade's own period, and standard-cell leakage
``leakage_power_mw`` less the SRAM views' 2.3202 mW, at TT.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Figure
     - Goal
     - 1.41 GHz part (run 21)
     - 1.5 GHz grade (run 22)
     - Releases 1.3 and 1.4 (part, grade)
   * - standard-cell leakage
     - at most 60 % of release 1.3 (0.137 and 0.125 mW)
     - 0.075 mW (-67 % on 1.3, -53 % on 1.4), met
     - 0.083 mW (-60 % on 1.3, -54 % on 1.4), met
     - 1.3: 0.228 and 0.209 mW; 1.4: 0.160 and 0.183 mW
   * - standard-cell power
     - at most release 1.4's goal (28.18 and 29.00 mW)
     - 24.572 mW (+2.5 % on 1.4), met
     - 25.903 mW (-1.8 % on 1.4), met
     - 1.3: 31.315 and 32.226 mW; 1.4: 23.972 and 26.383 mW
   * - setup slack at sign-off
     - at least +5 ps
     - +12.9 ps, met
     - +11.0 ps, met
     - 1.3: +23.7 and +11.2 ps; 1.4: +14.1 and +6.8 ps
   * - hold slack at sign-off
     - at least +5 ps
     - +7.2 ps (FF), met
     - +8.0 ps (FF), met
     - 1.3: +7.8 and +6.4 ps; 1.4: +7.5 and +6.4 ps
   * - worst static drop
     - at most 1.5 % a rail
     - 1.20 % VDD, 1.26 % VSS, met
     - 1.26 % VDD, 1.32 % VSS, met
     - 1.3: 1.72 % and 1.32 %; 1.4: 1.26 % and 1.32 %
   * - SLVT share
     - reported (limit 28 %)
     - 4.9 %
     - 5.9 %
     - 1.3: 18.4 % and 19.3 %; 1.4: 7.3 % and 10.2 %
   * - latest clock pin at SS (flow's check)
     - at most 380 ps, the flow's check 360 ps
     - 313.4 ps, skew 26.8 ps
     - 298.6 ps, skew 34.9 ps
     - 1.4: 299.5 ps (skew 41.6 ps) and 295.2 ps (27.0 ps)
   * - whole-block leakage (``leakage_power_mw``)
     - no longer a goal
     - 2.395 mW
     - 2.404 mW
     - 1.3: 2.549 and 2.529 mW; 1.4: 2.480 and 2.503 mW

The release 1.4 goal on the whole block's leakage stands in the record of
runs 19 and 20 as it was run. Release 1.5's configurations carry the goal on
the standard cells instead, for the reason the plan's section Power gives.

Measures
========

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Measure
     - Expected (plan, before layout)
     - Measured
   * - Clock tree in LVT, SLVT trunk, gates and SRAM taps
     - the network from 125.6 to about 24 µW at TT by the Liberty sum, about
       90 µW less at the sign-off's reading
     - part: 2,827 cells, 24.0 µW by the Liberty sum; at the sign-off
       107.3 to 19.7 µW (-87.6 µW). Grade: 2,072 cells, 25.7 µW by
       the Liberty sum; at the sign-off 116.5 to 19.9 µW (-96.6 µW).
   * - Clock power with LVT buffers
     - hardly changed
     - part 7.38 to 7.92 mW (+0.53 mW, +7 %), on 102 more tree cells and 216
       more cells in all; grade 8.82 to 7.89 mW (-0.93 mW, -11 %), on 707
       fewer tree cells
   * - Leakage recovery of the data cells, with the side-input guard (L8)
       and hold at FF (W5)
     - no change to the goal; the guard stays at 25 ps
     - part: 7,529 SLVT to RVT, 2,410 SLVT to LVT, 8,919 LVT to RVT, setup
       24.9 ps before and after, hold 7.8 to 7.6 ps, nothing restored;
       grade: 11,687 SLVT to RVT, 3,052 SLVT to LVT, 8,203 LVT to RVT,
       setup 12.5 ps before and after, hold 8.4 to 8.3 ps, nothing restored;
       the ECO slowed five leaf buffers of early input registers to RVT

The flow's extraction was not correlated again with the sign-off's on the
surfel read path, since the goal did not need the data cells. The part's
worst path at sign-off runs from a surfel macro's read data into the
crossbar (``gen_surfel_bank[7]`` to ``rob_word[65]``, +12.9 ps), where the
flow's worst-endpoint report, with one corner loaded, reads +24.9 ps on the
same kind of path: the sign-off's extraction is about 12 ps slower there, as
the 13.8 ps seen in release 1.4.

Leakage and power by class, flavour and unit, before (release 1.4 layouts of
runs 19 and 20, power group of the sign-off run on them again) and after, are
in ``r21_power_tables.rst``. The clock network in the part's release 1.5
layout:

.. list-table:: Clock network, run 21 (the sign-off's power report)
   :header-rows: 1
   :widths: 30 14 14 14

   * - Cells
     - Count
     - mW
     - Leakage µW
   * - LVT buffers
     - 2,554
     - 6.784
     - 11.3
   * - SLVT trunk buffers, SRAM taps and clock gates
     - 273
     - 1.132
     - 8.4

Timing and clocks
=================

Both runs' slack groups pass in both modes at SS, TT and FF. The clocks
group passes (every port register within 5 % of the period of the mean).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Part (run 21)
     - Grade (run 22)
   * - setup at SS, sign-off
     - +12.9 ps
     - +11.0 ps
   * - hold at FF, sign-off
     - +7.2 ps
     - +8.0 ps
   * - latest pin at SS and FF, flow's check
     - 313.4 and 197.3 ps
     - 298.6 and 196.3 ps
   * - ``ring_clk`` latest pin at SS
     - 233.8 ps
     - 221.4 ps
   * - cells, area
     - 89,497 placed standard cells, 14,161.7 µm\ :sup:`2`
     - 88,542 placed standard cells, 14,172.0 µm\ :sup:`2`
   * - context file, worst port slack
     - read +25.15 ps, write +24.99 ps, entry +35.01 ps, retire +26.03 ps
     - read +25.22 ps, write +25.05 ps, entry +36.91 ps, retire +25.12 ps

Function, coverage and mutants
==============================

The locked bench passes on the RTL and on both netlists in both runs.
Coverage holds release 1.4's figures: 100 % of lines and 99.765 % of
branches, with the same missed branch. Mutants read 96.7 % in all and 95 %
on control logic, release 1.4's figures. Control survivor 101 was tried
again under the sign-off's version 1.6d and its proof still leaves it
undecided. It stays listed under ``control-mutants`` in ``signoff/pending``,
and ``make mutant-proof`` proves it equivalent on the search lane. The LEF
abstracts of both grades are release 1.1's byte for byte (sha256
``ba60e89e52b305d6``), so pins and outline are unchanged, and the 1,176
spare cells stay in their islands.

Pictures
========

``doc/layout.png`` is run 21's layout and ``doc/clock_tree.png`` its clock
network by flavour (SLVT red, LVT green, clock gates yellow), both drawn by
the flow's final stage.

What failed or was not checked
==============================

* The grade needed two changes after its first trial builds, the fifth SLVT
  trunk level and the ECO's later leaves for early input registers (plan,
  section Clock tree threshold voltage, review rows V5, V6 and L10). The
  trial builds E1 to G8 were built from copies of the release 1.4
  placements, not from fresh clones, and only the release runs are recorded.
* Review row V8 stays open: the grade's SRAM clock taps land up to 28 ps
  after the register mean at the clock tree stage, and the stage goes on.
* The drop was not computed before the release runs; the ir group of each
  run gives it.
* The DRC deck runs on 120 of 600 windows, as in release 1.4.
