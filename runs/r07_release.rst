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

The release run is one more whole sign-off on the same database, so it
leaves out what run 6 left out: DRC on 120 of 600 windows, SRAM timing from
a typical view, and a top-level read of the LEF and Liberty views. Thread
counts other than eight were not tried for the delivered sums in this run;
the flow's layout was equal at four and eight threads at run 4.
