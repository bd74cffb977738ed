=====================================================================
Runs 27 to 29: the signed-off releases rebuilt as ECO bases
=====================================================================

Each level's frozen database for an ECO is its signed-off release: release
1.5 for the 1.41 GHz part (run 21) and the 1.5 GHz grade (run 22), release
1.6 for the five-lane derivative (run 26). Runs 27 to 29 rebuilt each
level's layout from a fresh clone of commit 8772404, which bases the ECO
check on those manifests and takes every file name from the top's name, and
compared it with the release's manifest. The three ran side by side, each
with ``THREADS=8`` and an empty HOME, in its own clone:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Run
     - Command
     - Result
   * - 27
     - ``make base-check`` then ``make base-check-selftest``
     - 1.41 GHz part in 530 s. Synthesized netlist (``4c1f69eb910060b9``)
       and final DEF (``4ff898ceeae3555f``) equal to run 21's manifest.
   * - 28
     - the same with ``GRADE=1g5``
     - 1.5 GHz grade in 660 s. Synthesized netlist (``4c1f69eb910060b9``)
       and final DEF (``a7ae4dff09b4f523``) equal to run 22's manifest.
   * - 29
     - the same with ``DERIVATIVE=l5``
     - derivative in 590 s. Synthesized netlist (``573032b119fd2d59``) and
       final DEF (``739654d3e2a1e7e3``) equal to run 26's manifest.

In each, the self-test compared the same files with a copy of the manifest
whose DEF checksum had one digit changed, and failed as it must::

    PASS build/l5/flow/synth/fomalhaut_icp_l5.v equals fomalhaut_icp_l5_synth.v of build/l5/flow/final/altered_manifest.txt (573032b119fd2d59)
    FAIL build/l5/flow/final/fomalhaut_icp_l5.def differs from fomalhaut_icp_l5.def of build/l5/flow/final/altered_manifest.txt

Before commit 8772404 the check read release 1.4's manifests (runs 19 and
20), which main no longer rebuilds, chose the grade's by ``GRADE`` alone and
named the part's files, so it failed on every signed-off release.

The flow's final reports of the part and the derivative give the setup and
hold of runs 21 and 26 (+24.9 and +7.6 ps, +12.7 and +6.2 ps). The grade's
reads +12.5 ps of setup where run 22's read +12.0 ps, with the same DEF. The
constraints and layout scripts have changed since run 22 (commit a9a9816
rewrote the constraints' instance paths for the derivative), and which
change moves the flow's own figure was not traced. The sign-off was not run
again; the release's figures are run 22's.

Context file
============

The same clones then took commit fd5bbf0, which changes no input of the
layout, and ran ``make context-file context-file-selftest`` (``THREADS=4``)
on the rebuilt layouts. The placed figures and the port slacks equal the
release runs' (``doc/plan.rst``). The whole file's area comes from the
synthesis that keeps every module, which these runs made for the first time
at each lane count::

    storage only (flip-flops and clock gates, port logic not attributed): 3024 cells, placed area 1099.8 um2, placed within 161.7 x 147.2 um
    read port worst slack 25.15 ps
    write port worst slack 24.99 ps
    entry port worst slack 35.01 ps
    retire port worst slack 26.03 ps
    context_file, kept-module synthesis at SS before scan: 9693 cells, 1430.1 um2
      flip-flops    3000 cells    874.8 um2
      clock gates     24 cells      6.3 um2
      port logic    6669 cells    549.0 um2

The grade's run gave the same kept-module figures, from the same RTL and
lane count, and its own placed storage (161.2 x 146.3 µm box). The
derivative's::

    storage only (flip-flops and clock gates, port logic not attributed): 3780 cells, placed area 1374.7 um2, placed within 134.8 x 148.0 um
    context_file, kept-module synthesis at SS before scan: 12339 cells, 1787.8 um2
      flip-flops    3750 cells   1093.5 um2
      clock gates     30 cells      7.9 um2
      port logic    8559 cells    686.4 um2

Each self-test saw the port report fail at a 500 ps floor and the area
split fail on a copy of the per-module report without the file's area line.
The kept-module synthesis maps non-scan flip-flops, so its storage area is
smaller than the placed scan flip-flops', and the two are not added. The
whole file's placed area stays unmeasured (open items).

Mutants
=======

``signoff run signoff/fomalhaut_icp.toml --only mutants`` (sign-off 1.6d)
at commit fd5bbf0, with an output folder of its own, passed its group in
265 s with 29 of 30 mutants and 19 of 20 control mutants caught, as in run
21. Survivors 25 (``search_core.v`` line 204) and 101 (``search_lane.v``
line 844) stand, so the ``control-mutants`` row stays.

The same group ran again at commit 1c41c30 (318 s) with the same catches
and survivors.
