==============================================
Runs 11 and 12: release 1.2, the spare cells
==============================================

Release 1.2 adds 49 islands of spare cells to both grades, so that a later
change can be made on the metal and via masks alone, and keeps release 1.1's
function, RTL and synthesized netlist. The islands are placed by a flow stage
of their own between placement and the clock tree (``flow/spares.tcl``), with
every other cell locked while the legalizer settles them. The grade's shift
constraints now bound the reset and crossing paths by its own core period.
The plan's section Spare cells gives the mix, the amount and the places.

Both runs are ``make`` with ``SIGNOFF_ARGS=--record`` in one fresh clone of
commit ef289a8, with an empty HOME and eight threads: ``make signoff`` (run
11, 34 minutes) and then ``make grade-1g5`` (run 12, 42 minutes). Both end in
SIGNOFF PASS with 28 groups passed (lock included; record is not judged in a
recording run), and every project check and self-test after them passed.
Their manifests are ``r11_handoff_manifest.txt`` and
``r12_handoff_manifest.txt``. The synthesized netlist is byte for byte that
of releases 1.0 and 1.1, and the LEF abstract of each grade is release 1.1's
byte for byte (SHA-256 ba60e89e…).

Spares
======

.. image:: ../doc/spares.png
   :width: 100%

The picture is the spare stage's DEF of run 11, drawn by
``scripts/spare_map.py``: macros grey, spare flops red, ties blue, gates
yellow. Every island holds the same 24 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Cell (all RVT)
     - Per island
     - In all
   * - ``SDFHx1``
     - 2
     - 98
   * - ``INVx2``, ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - 98 each
   * - ``BUFx4f``, ``BUFx2``, ``AND2x2``, ``OR2x2``, ``NAND3xp33``,
       ``NOR3xp33``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``,
       ``OAI22xp5``, ``AO21x1``, ``OA21x2``, ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - 49 each
   * - ``TIELOx1``
     - 2
     - 98
   * - all
     - 24
     - 1,176

Thirty-nine islands stand on the 27 µm grid in the spine and the middle band
(``spare_00`` to ``spare_38``), and ten at the middle of the registers of the
sum output, the normal-equation unit, the status sender, the scheduler, the
retire unit, the reorder buffer, the map loader, the point intake, the
boundary control and the configuration ring (``spare_39`` to ``spare_48``).
``spares.rpt`` of each run lists every island's point.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spare stage
     - Run 11 (1.41 GHz)
     - Run 12 (1.5 GHz)
   * - spare area
     - 120.0 µm², 0.91 %
     - 120.0 µm², 0.90 %
   * - utilization, cells and macros over the core, without and with
     - 63.09 % and 63.30 %
     - 63.19 % and 63.40 %
   * - largest move by the legalizer
     - 4.9 µm
     - 3.5 µm

Results against release 1.1
===========================

Run 9 and run 8 are release 1.1's records of the same grades. Flow figures
are the final stage's, timed with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 9 (1.41, 1.1)
     - Run 11 (1.41, 1.2)
     - Run 8 (1.5, 1.1)
     - Run 12 (1.5, 1.2)
   * - SS setup, sign-off
     - +17.5 ps
     - +24.0 ps
     - +11.8 ps
     - +10.3 ps
   * - SS setup, flow
     - +14.8 ps
     - +16.8 ps
     - \-
     - +4.5 ps
   * - FF hold, sign-off
     - +7.0 ps
     - +7.8 ps
     - +6.5 ps
     - +6.4 ps
   * - power (workload)
     - 122.4 mW
     - 122.3 mW
     - 127.7 mW
     - 127.7 mW
   * - worst drop, VDD / VSS
     - 1.20 / 1.26 %
     - 1.72 / 1.26 %
     - 1.26 / 1.32 %
     - 1.26 / 1.32 %
   * - placed cells
     - 88,385
     - 89,335
     - 86,441
     - 87,919
   * - standard-cell area
     - 13,977 µm²
     - 14,100 µm²
     - 13,815 µm²
     - 13,930 µm²
   * - SLVT share
     - 18.8 %
     - 18.4 %
     - 19.9 %
     - 19.3 %
   * - clk insertion at SS, latest
     - 284.5 ps
     - 306.3 ps
     - 286.2 ps
     - 287.1 ps
   * - clk skew at SS
     - \-
     - 33.5 ps
     - 23.5 ps
     - 28.3 ps
   * - max_delays_ns (shift bounds)
     - 0.709
     - 0.709
     - 1.375
     - 0.666

The spares cost neither grade timing beyond the flow's spread: the 1.41 GHz
part gained 6.5 ps of setup and the grade lost 1.5 ps, and hold moved by under
1 ps. Their area adds 0.9 % to the standard cells and nothing to power beyond
leakage. The grade's ``max_delays_ns`` now reads 0.666, since its shift
constraints (``constraints/shift_1g5.sdc``) set the core period that the reset
and crossing bounds follow, where they had kept 709 ps.

The 1.41 GHz part's worst VDD drop rose from 1.20 % to 1.72 %, at
``u_point_path.intake.port_point[30]`` in the first rows at the west core
edge, the hot spot that release 1.1's record named next after the split
macros' row ends (1.15 to 1.25 % there). It stays under the 2 % limit. Its
cause in this layout was not traced. The grade's drop is unchanged.

Setup lost between releases 1.0 and 1.1
=======================================

Release 1.1 left the 1.41 GHz part's setup at +17.5 ps against release 1.0's
+29.7 ps untraced. The part was rebuilt from fresh clones of commit 0349c70
(release 1.0) and bde452b (release 1.1), each with ``make final THREADS=8``,
one after the other. Both repeat their release at +25.4 and +14.8 ps of SS
setup in the final report, with 85,227 and 88,385 cells from equal netlists.
The stage reports were compared, and each final database was timed at SS
alone with its SPEF, as ``make worst-endpoints`` does.

=================================  =====  =====
SS setup WNS, ps                   1.0    1.1
=================================  =====  =====
placement, repaired                +7.8   +2.9
clock tree                         +2.5   +13.1
global route                       +20.3  +9.0
route, extracted, and final        +25.4  +14.8
=================================  =====  =====

The layouts part at the first global placement. The placement script holds
cells to 40 % under every M9 supply strap over the full core height, and in
1.1 that takes in the four rail-end straps, so the free area drops by
131 µm². The gap opens in the global-route repair, whose setup pass ends at
+24.7 ps in 1.0 and +10.8 ps in 1.1.

======  ======  ================================================================
1.0 ps  1.1 ps  Endpoint (the worst four of 1.1, then the worst two of 1.0)
======  ======  ================================================================
+40.3   +14.8   ``u_result_path.normal_equations.second_sum[25]``
+50.7   +20.1   ``u_map_loader.beat_data[124]`` from ``map_tdata[124]``
+42.1   +20.3   ``u_point_path.transform.total[18]``
+46.6   +20.5   ``u_result_path.normal_equations.second_carry[26]``
+25.4   +27.0   ``u_result_path.normal_equations.lane0.product_sum[36]``
+31.5   +85.7   ``u_result_path.normal_equations.lane1.product_sum[23]``
======  ======  ================================================================

The worst path of 1.1 has the same 12 stages as the worst into that flop in
1.0, clock arrivals within 3 ps and 1 ps more wire. The 31.6 ps it lost are
cell delay that repair sized differently (an RVT full adder at 108 ps where
1.0 has an LVT one at 89 ps). No rail-end strap, ``OAI31xp67`` or removed hold
buffer lies on the 23 paths compared. Each change was then built alone into
1.0 and taken alone out of 1.1:

=========================================  ========  ==============
Build                                      SS alone  Worst endpoint
=========================================  ========  ==============
1.0 with ``OAI31xp67`` left out            +19.8     transform
1.0 with SLVT port buffers                 +16.4     normal eq.
1.0 with rail-end straps                   +9.1      ``map_tlast``
1.0 with pins fixed                        +12.8     transform
1.1 with RVT port buffers                  +12.3     normal eq.
1.1 with pins placed as in 1.0             +20.3     map input
1.1 without the straps' density caps       +14.8     transform
1.1 with all four out, straps kept         +17.9     normal eq.
=========================================  ========  ==============

No single change explains the loss. Every change moves the placement, and
the nine layouts with changes land between +9.1 and +20.3 ps (+15.4 ps on
average), with 1.1 in the middle and 1.0 above them all. Leaving out
``OAI31xp67`` alone, whose one cell in 1.0 sat on +62 ps paths, cost 5.6 ps.
Release 1.0's margin was the high end of this flow's spread, and release 1.2's
+24.0 ps (run 11) lies within it too. No sign-off ran on these builds, hold was
not traced, and each variant is a single layout.

Failed or not checked
=====================

* The DRC deck ran on 120 of the die's 600 windows in each run, as before.
* The rise of the 1.41 GHz part's VDD drop to 1.72 % was not traced.
* The spare stage's comment gives 27 µm of M2 as 0.9 kΩ and 4.7 fF. The
  platform's figures give 1.25 kΩ and 5.0 fF, and 0.6 % of the logic cells lie
  up to 33 µm from an island (design review P4). The script stays as released.
* The spare flops sit outside the scan chains, with clock, data, scan data and
  scan enable tied low. The floorplan check counts them apart.
