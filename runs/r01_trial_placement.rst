==========================================
Run 1: trial synthesis and first placement
==========================================

The first synthesis of the full RTL at ``LANES = 4`` (commit 77c3341) gave
89,599 cells with the 18 macros, 23,129 of them registers, and 12,599 um2 of
standard cells with 5 % SLVT cells. The plan had estimated 72,000 synthesized
cells. We placed it on the planned floorplan without any timing repair, to see
where the RTL itself was too deep.

::

    WNS -167.5 ps  TNS -13869.3 ps
    failing endpoints 445
    u_search_core.crossbar -> u_result_path.reorder      22    -167.5    20
    u_search_core.lane_unit[1] -> u_search_core.lane_unit[1]     30    -129.0    27
    u_result_path.normal_equations -> u_result_path.normal_equations    107    -123.0    17
    gen_surfel_bank[0].u_surfel -> u_result_path.reorder      1     -78.3     7
    u_point_path.transform -> u_point_path.transform     93     -70.1    16
    u_core_config -> u_point_path.transform              78     -67.0    14

The worst paths sorted into five causes, each fixed in the RTL (commit
36c32d7):

* The reorder buffer's surfel re-read went from the macros through one 16:1
  return mux straight into the reorder buffer, which sits in the west band.
  The crossbar now registers that word next to the macros and presents it in
  cycle t+2. The re-read is not in the level loop, so the extra cycle costs
  nothing measurable.
* The lane's EXE stage did a 21-bit subtraction, the clamp and a full 12-bit
  square. It now splits the difference at bit 12 with precomputed borrows
  and hands UPD three square rows, which UPD folds into its compare.
* The normal-equation unit's partial products went through a separate sum
  stage. Products are now formed as two rows and added straight into the
  sums.
* The transform formed nine products every cycle, with the pose registers of
  the core configuration on a single-cycle path into them. It now takes one
  point every three cycles through three multipliers, with each row's
  operands registered beside them. The sustained need is about 0.1 points a
  cycle.
* The stream ports were masked by the heavily loaded core reset. They are
  now masked by the synchronizer's own output, and the core resets from a
  registered copy one edge later.

The transform change and clock gates on the reorder buffer's slots also
brought synthesis to 73,328 standard cells (commit 36c32d7).

============================ ========== ==========
Figure                       Run 1      36c32d7
============================ ========== ==========
synthesized cells (flat)     89,599     73,328
registers                    23,129     22,390
============================ ========== ==========

With the flow's timing repair in placement, commit 36c32d7 places with no
failing endpoint (WNS +20.7 ps in the placement made while the search core's
timing was reworked). Run 1 was not repeated with repair.
