=====================================
Run 7: release 1.0 from a fresh clone
=====================================

Release 1.0 is the database of commit 0349c70. The release commit b22968e
adds only the records of run 6, the README and the integration notes, so its
source commit is 0349c70. We ran ``make signoff`` once more in a fresh clone
of b22968e, with an empty ``HOME`` and eight threads, as a new user would
(35 minutes). It gave SIGNOFF PASS, now with the recorded figures compared::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fomalhaut_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check and self-test after it passed, and the manifest it wrote
is byte for byte ``r06_handoff_manifest.txt``: the same source commit, the
same verdict and the same size and SHA-256 for all 15 delivered files.

Repeated sums
=============

The same delivered files, to the byte, came from three builds in fresh
clones at eight threads: commit 027114a (the first whole run, which failed
only on the pending list), commit 0349c70 (the signed-off run) and the
release commit. Before commit 027114a the GDS held its write time in the
library and cell headers, so two merges of one layout could not give the same
file. The merge now writes no time, and two merges of the run 6 layout gave
the same SHA-256. No other delivered file holds a
date: the SPEF's ``*DATE`` field is empty, and the DEF, LEF, Liberty views,
netlists and constraints name none.

Figures against the README
==========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README (run 6)
     - Release run
   * - sign-off setup / hold slack
     - +29.7 ps / +6.2 ps
     - +29.7 ps / +6.2 ps
   * - flow's final report, SS setup, SS and FF hold
     - +25.4, +21.8, +6.3 ps
     - +25.4, +21.8, +6.3 ps
   * - clk insertion at SS (skew), at FF
     - 287.2 ps (31.6 ps), 186.1 ps
     - 287.2 ps (31.6 ps), 186.1 ps
   * - SLVT share, standard cells
     - 14.6 %, 85,227
     - 14.6 %, 85,227
   * - die, core
     - 59,751 µm², 57,720 µm²
     - 59,751 µm², 57,720 µm²
   * - power at the workload
     - 120.8 mW
     - 120.8 mW
   * - ``lane_cycles_per_query``
     - 36.07
     - 36.07
   * - context file read / write / entry / retire
     - +71.1 / +74.2 / +102.0 / +43.0 ps
     - +71.1 / +74.2 / +102.0 / +43.0 ps

There were no differences to fix or explain.

Not checked
===========

The release run is one more whole sign-off on the database of run 6, and it
printed the same notes. Its record group compared the figures this time and
passed. Each note is listed here with what covers it, and run 6's record
gives the details.

Besides the notes, the LEF and Liberty views were not read into a
top-level flow. Thread counts other than eight were not tried for the
delivered sums in this run, and at run 4 the flow's layout was equal at
four and eight threads.

Function and logic
------------------

* Four unread inputs (``pt_tdata[63:60]``) are accepted because the
  configuration lists them. The bench covers them, since every run puts the
  point's number into those bits and the sums must still match the model.
* 4 coverage points in constant functions or in code that the parameters
  switch off are not counted. Not covered, and they make no logic of their
  own at ``LANES = 4``.
* Mutants 21 and 25 survive. The clock polarity check of both netlists
  covers mutant 21. Mutant 25 rests on the argument and the monitor of run
  5, not on a proof that a tool checked.
* The equiv and rtl groups compare only with ``scan_en`` at 0. This is
  partly covered by the scan shift simulation through all 16 chains of the
  final netlist and by the timing of ``shift``. No proof covers the netlist
  with ``scan_en`` high.
* Both groups leave out ``scan_out[15:0]``. The scan shift simulation reads
  every chain at its scan output, which covers them in part. Their value in
  functional use is not covered.
* The rtl group left 22 of 69,556 compare points to random simulation, which
  found no difference. The note names ``u_point_path.transform.total[10]``
  to ``total[12]`` and 19 more, and earlier whole runs on the same RTL and
  synthesized netlist listed ``total[1]`` to ``total[22]``. The project's
  equivalence check covers them at the ports and the SRAM pins. Rerun on
  the released final netlist with four threads, it passed and proved the
  76 output bits and the 2,310 SRAM input pins equal to the RTL's in every
  cycle after reset, with ``scan_en`` at 0. Because it does not pair
  registers, ``total`` is not shown equal as a register. The equiv group proved every
  register of the final netlist equal to the synthesized one.
* Crossings were not searched in ``shift``. The floorplan check covers the
  chains on the placed design, since every chain holds flops of one clock and none
  ends on a synchronizer's first stage.
* Inputs that the constraints time against a clock count as synchronous.
  That matches the interface specification, and how the top level drives
  them is not covered.
* The crossing check judges structure only, not Gray coding, pulse widths or
  the stability of held data. This is partly covered by the bench's ring
  runs and by the one-period bound on the held words' paths. The stability
  of the held words rests on the design alone.

Timing
------

* Paths through the SRAM macros are estimates from a typical view. Not
  covered.
* One set of RC rules serves the slow and the fast corner. Not covered.
* Fanout has no limit in Liberty or the constraints and was not checked. Not
  covered.
* ``rst_n`` and ``ring_rst_n`` have a maximum delay and no port budget.
  Covered by the crossings group, which found each reset entering only its
  two-flop synchronizer, and by the bench's reset runs.
* The design's list of constraints names ``constraints/shift.sdc``, which the
  main mode does not read. Covered, since ``shift`` is timed as a mode of
  its own with that file.

Layout, power and decks
-----------------------

* Glitch power is left out of the power and the drop. Not covered.
* SRAM power comes from the abstract views plus the specification's figure,
  which makes the power and the drop estimates. Not covered.
* The drop is static, from ideal supplies at the M9 pins. Not covered, and
  the drop above those pins is the top level's share.
* The 28 clock nets with the clock tree's double-spacing rule were checked
  at the LEF's spacing only. Not covered.
* The antenna group had nothing to judge, because the kit has no antenna
  rules. Not covered.
* DRC and LVS see the SRAM macros only as their LEF pins. Not covered.
* LVS extracted no device, because ASAP7 has no LVS deck. Not covered.
* DRC ran on 120 of the die's 600 windows. Not covered.
* 85,654 DRC markers in 16 rules that stock blocks break too were not
  judged. Not covered.

Groups with nothing to judge
----------------------------

* The frozen group had nothing to judge, because no ECO was made. No cover
  is needed.
* The rebuilt group had nothing to judge, because no built view is
  committed. The manifest, repeated byte for byte above, stands in.
* The levels group had nothing to judge, because the block is flat. No
  cover is needed.
* No fault special to the design was planted (faults group). The
  self-tests of the project's own checks passed, which covers those checks
  only.
