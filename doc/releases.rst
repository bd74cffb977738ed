======================
fomalhaut-icp releases
======================

fomalhaut-icp is the point-to-plane ICP engine of the lidar localization
ECU, one flat ASAP7 hard macro delivered as the 1.41 GHz part
``fomalhaut_icp`` and the 1.5 GHz grade ``fomalhaut_icp_1g5``, which share
the RTL, netlist, pins and outline. Release 1.6 adds the five-lane derivative
``fomalhaut_icp_l5``, a block of its own with the part's RTL at ``LANES =
5`` under a wrapper, on a larger die.

Release 1.6
===========

Release 1.6 is the derivative's first release. Its RTL is the part's, its
outline is 302.940 x 201.960 µm (61,181.8 µm\ :sup:`2`, 62.6 % starting
utilization), inside the locked goal of 60,800 to 61,800 µm\ :sup:`2`, and
it carries the part's release goals: setup and hold of at least +5 ps, a
drop of at most 1.5 %, and standard-cell power and leakage under 28.18 and
0.137 mW. Against the first pass (runs 23 and 24) it changes four things,
each with a review row:

* the extra bench's runs are phases of the design's own bench (row K1)
* the clock gates move to their registers before the tree is built, and
  eight tree levels are SLVT (row K2)
* the interface states the four timings that it left open, and the bench
  asserts them (row K4)
* the reset setup arcs of the Liberty views no longer count the
  synchronizer's clock latency, and ``make readback`` reads the views back
  into a top level (row K5)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * -
     - Five-lane derivative, ``fomalhaut_icp_l5``
   * - Release run with ``--record`` in a fresh clone
     - SIGNOFF PASS, 28 groups (run 26, commit d9e4153)
   * - Record
     - ``runs/r26_l5_release.rst``
   * - Manifest of the hand-off folder
     - ``runs/r26_handoff_manifest.txt``
   * - Signed-off hand-off
     - release 1.6

The part and its grade stay at release 1.5. At release 1.6's sources they
build the same layout (CI's final DEF of the part equals run 21's), but
their views differ from release 1.5's in the reset arcs.

Release 1.5
===========

Release 1.5 is an all-layer revision of both grades with release 1.4's RTL.
It builds the clock tree from LVT buffers, with the trunk's first four levels
(five in the grade), the clock gates and the SRAM clock taps in SLVT, which
takes the tree's leakage from 107.3 to 19.7 µW in the part. Leakage recovery
now times hold at FF and guards against the slew of a swapped side input,
which was the cause of its unexplained 0.4 ps (review rows W5 and L8), and
every stage on the routed layout reads the parasitics before the
constraints, so that the port budgets count from the register that the
sign-off chooses (row L10). The ECO repairs hold to 6 ps and gives early
input registers a later leaf. The plan's sections Power and Clock tree
threshold voltage give the reasons and figures, and review rows V1 to V9 the
cases worked through. Run 21's clock tree is drawn by threshold voltage in
``clock_tree.png``.

The leakage goal is restated. Release 1.4's goal on the whole block's
leakage lay under the 18 SRAM views' own 2.320 mW, so release 1.5's goal
counts the standard cells alone (``standard_cell_leakage_mw``) at 60 % of
release 1.3's: 0.137 mW for the part and 0.125 mW for the grade.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - 1.41 GHz part, ``fomalhaut_icp``
     - 1.5 GHz grade, ``fomalhaut_icp_1g5``
   * - Release run with ``--record`` in a fresh clone
     - SIGNOFF PASS, 28 groups (run 21, commit 0230d47)
     - SIGNOFF PASS, 28 groups (run 22, commit 89adf7a)
   * - Record
     - ``runs/r21_release.rst``
     - ``runs/r21_release.rst``
   * - Manifest of the hand-off folder
     - ``runs/r21_handoff_manifest.txt``
     - ``runs/r22_handoff_manifest.txt``
   * - Signed-off hand-off
     - release 1.5
     - release 1.5

Every project check and self-test after both runs passed. Both LEF abstracts
equal release 1.1's byte for byte, so nothing changes at the pins, and
the integration notes give the new clock latencies and power for the top
level. The two commits differ only in the grade's trunk depth in
``flow/flow.mk``. A CI build of the part from commit 1bd2574 gave a final
DEF equal byte for byte to run 21's (sha256 ``4ff898ceeae3555f``).

Release 1.4
===========

Release 1.4 is an all-layer revision of both grades, built from commit
c3de7fe. It folds the clamp flag of release 1.3 into the RTL, model, cases
and benches, gates the clocks of registers that load seldom (232 clock gates
at four lanes against 165), moves data cells from SLVT and LVT to RVT after
routing where paths keep 25 ps of setup (``flow/recover.tcl``), and moves the
clock tree's cells out of the rows at the core's side edges, which are fed
from one side. Function, pins, outline and LEF abstract stay release 1.1's.
The plan's section Power gives the measures and their reasons, and
``runs/r16_power.rst`` the breakdown of release 1.3 (run 16) and of the
candidate layouts (run 17).

Runs 19 and 20 (``runs/r19_release.rst``) rebuilt both grades from a fresh
clone, ran the whole sign-off with ``--record`` and every project check
after it. The recorded figures are in ``runs/signoff.csv`` and the hand-off
manifests are ``runs/r19_handoff_manifest.txt`` and
``runs/r20_handoff_manifest.txt``. Both end in SIGNOFF OPEN, so release 1.4
is **not signed off**. Every group passes, the lock included, and the goals
group misses only ``leakage_power_mw``: 2.480 and 2.503 mW against goals of
1.529 and 1.517 mW, which the 18 SRAM views' own 2.320 mW exceeds. The other
goals are met: standard-cell power 23.4 % and 18.1 % under release 1.3,
setup +14.1 and +6.8 ps, hold +7.5 and +6.4 ps, and a worst drop of 1.26 %
and 1.32 %. Both LEF abstracts equal release 1.1's byte for byte.

The VDD drop of releases 1.2 and 1.3 at the point stream's port registers
(1.72 %) came from two clock-tree buffers on the west rail, which is fed
from one side. With the clock cells moved past the rail stack, the part's
worst VDD drop is 1.20 % again, as in release 1.1.

Release 1.3
===========

Release 1.3 is release 1.2's database pair changed on the metal and via masks
alone: status bit 56 now flags a scan whose sums were clamped by saturation
(``interface.rst``). It is the ECO ``flag`` (``eco/README.rst``): a patch
to a copy of the frozen RTL and tests, and a script that makes the same logic
on release 1.2's spare cells, two flops and twelve gates, and routes only the
changed nets. It is the database pair built from source commit e740715, and
both grades are **signed off**: runs 13 and 14 signed off the same files from
source commit 1ad343f, and run 15 rebuilt both grades from e740715, which
adds only a fix to the project's floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - 1.41 GHz part, ``fomalhaut_icp``
     - 1.5 GHz grade, ``fomalhaut_icp_1g5``
   * - Build and sign-off
     - ``make signoff`` (``signoff/fomalhaut_icp_flag.toml``)
     - ``make grade-1g5`` (``signoff/fomalhaut_icp_1g5_flag.toml``)
   * - Recording runs in a fresh clone of b9eb97f (source 1ad343f)
     - SIGNOFF PASS, 29 groups with frozen (run 13), manifest written as
       expected, every project check passing
     - SIGNOFF PASS, 29 groups with frozen (run 14), manifest written as
       expected; the floorplan check then stopped on a clock inverter in a
       scan chain, which commit e740715 mends
   * - Release run in a fresh clone of 8025b44 (source e740715, run 15)
     - SIGNOFF PASS, 29 groups with frozen, recorded figures unchanged,
       manifest equal byte for byte, every project check and self-test
       passing
     - SIGNOFF PASS, 29 groups with frozen, recorded figures unchanged,
       manifest equal byte for byte, every project check and self-test
       passing
   * - Record
     - ``runs/r13_flag.rst``
     - ``runs/r13_flag.rst``
   * - Manifest of the hand-off folder
     - ``runs/r13_handoff_manifest.txt``
     - ``runs/r14_handoff_manifest.txt``

Each run rebuilt release 1.2's layout from the frozen sources and found its
synthesized netlist and DEF equal to release 1.2's manifest (``make
base-check``) before the patch. The frozen group compared the patched layout
with that one: the base layers (every cell and filler in its place), the pins
and the outline are unchanged, and the goals copy its counts into
``runs/signoff.csv`` as ``frozen_cells_added``, ``frozen_cells_removed``,
``frozen_cells_moved`` and ``frozen_cells_resized``, each recorded as 0. The
LEF abstract is release 1.1's file byte for byte in both grades. Runs 13 and
14 wrote their grades' manifests byte for byte as they had been committed
before them, from a working build of the same source. The committed manifests
are those of runs 13 and 14's builds written again at source commit e740715,
whose only build change is the floorplan check's, and run 15 wrote both again
byte for byte from a fresh clone of 8025b44.
``make ECO= signoff`` builds and signs off the frozen design alone.

Release 1.2
===========

Release 1.2 is the database pair built from commit ef289a8, and both grades
are **signed off**. It adds 49 islands of spare cells (1,176 cells, 120 µm\
:sup:`2`, 0.91 % of the standard cells) to release 1.1's layout, placed by a
stage of their own after placement, and keeps release 1.1's RTL, synthesized
netlist, pins, outline and LEF abstract (byte for byte). The grade's shift
constraints bound its reset and crossing paths by its own 666 ps. The
islands are drawn in ``spares.png``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - 1.41 GHz part
     - 1.5 GHz grade
   * - Recording run in a fresh clone of ef289a8
     - SIGNOFF PASS, 28 groups, setup +24.0 ps, hold +7.8 ps (run 11)
     - SIGNOFF PASS, 28 groups, setup +10.3 ps, hold +6.4 ps (run 12)
   * - Record
     - ``runs/r11_spares.rst``
     - ``runs/r11_spares.rst``
   * - Manifest of the hand-off folder
     - ``runs/r11_handoff_manifest.txt``
     - ``runs/r12_handoff_manifest.txt``

Every project check and self-test after the two runs passed. The record
also traces the setup that the 1.41 GHz part lost from release 1.0 to 1.1:
no single change explains it, and release 1.0's margin was the high end of
the flow's spread. ``make signoff`` in a fresh clone of ef289a8 rebuilds
release 1.2, and in one of bde452b release 1.1.

Release 1.1
===========

Release 1.1 is the database pair built from commit bde452b, the 1.41 GHz part
and the 1.5 GHz grade, and both are **signed off**.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - 1.41 GHz part, ``fomalhaut_icp``
     - 1.5 GHz grade, ``fomalhaut_icp_1g5``
   * - Build and sign-off
     - ``make signoff``
     - ``make grade-1g5``
   * - Recording run in a fresh clone of bde452b
     - SIGNOFF PASS, 28 groups, the lock compared (run 9)
     - SIGNOFF PASS, 27 groups (run 8)
   * - Record
     - ``runs/r09_part_1g41.rst``
     - ``runs/r08_grade_1g5.rst``
   * - Manifest of the hand-off folder
     - ``runs/r09_handoff_manifest.txt``
     - ``runs/r08_handoff_manifest.txt``
   * - Release run in a fresh clone of a later commit (run 10)
     - SIGNOFF PASS, 29 groups with lock and record, manifest equal byte
       for byte (b55ffd4)
     - SIGNOFF PASS, 29 groups with lock and record, manifest equal byte
       for byte (8643723)

Each recording run wrote its grade's rows of ``runs/signoff.csv`` and the
manifest committed beside its record, and every project check and self-test
after it passed. Run 10 (``runs/r10_release.rst``) repeated both builds from
fresh clones of later commits, which change only documents and run records
and so keep the source commit. The two grades deliver the same LEF
abstract byte for byte (``make abstract-compare``), with release 1.0's signal
pins, so the grade drops into the 1.41 GHz part's place. Against release 1.0
the 1.41 GHz part's synthesized netlist is the same file, and its other 14
delivered files changed with the new layout: two short supply straps a net
were added at the split macros' row ends, and the Liberty views' latency and
the hand-off constraints' clock arrivals moved by a few picoseconds
(integration notes).

Release 1.0
===========

Release 1.0 is the database built from commit 0349c70, and it is **signed
off**. ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of that commit
rebuilt the design from the RTL to GDS, gave SIGNOFF PASS with 28 groups
passed, and every project check and self-test after it passed. Its record is
``runs/r06_outline.rst``, its recorded figures are ``runs/signoff.csv``, and
the manifest of the hand-off folder that it wrote is
``runs/r06_handoff_manifest.txt``. The delivered GDS, DEF and synthesized
netlist are byte for byte the files that the sign-off read, and the
manifest generator refuses them otherwise. The integration notes tell the
chip's top level how to use each delivered file. At release 1.0,
``signoff/pending`` listed no open item.

Later commits that change only documents and run records keep the source
commit, so ``make signoff`` in a fresh clone of any of them rebuilds the
same database and writes the same manifest. In a fresh clone of the release
commit b22968e it did: SIGNOFF PASS with the recorded figures repeated, every
project check passing, and a manifest equal to the committed one byte for
byte (``runs/r07_release.rst``).

Rebuilding a release
====================

Each release builds with ``make signoff`` (and ``make grade-1g5`` for the
grade) in a fresh clone of its own commit, or of any later commit that
changes only documents and run records.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Release
     - Commit
   * - 1.6
     - d9e4153 for the five-lane derivative (``make derivative-l5``)
   * - 1.5
     - 0230d47 for the part, 89adf7a for the grade
   * - 1.4
     - c3de7fe
   * - 1.3
     - 1841475, which builds the release with its patch (source commit e740715)
   * - 1.2
     - ef289a8
   * - 1.1
     - bde452b
   * - 1.0
     - 0349c70

RTL freeze is declared at commit 36c32d7 for releases 1.0 to 1.3, and at
commit 8435fd0 for releases 1.4 and 1.5, the last change to ``rtl/``.
