==================================
Run 5: the five surviving mutants
==================================

The mutant check of run 4 drew 30 mutants over all modules and 20 more in
control logic, and the bench caught 26 and 19 of them. Five survived. None of
them changes a sum, a status word or the order of the packets, so we traced
each one to what it does to the ports' timing. Three now fail a bench run,
one is caught by a new check of the netlist, and one changes no output at
all. The RTL (commit 36c32d7) and the mutant draw are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 28 43 22

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - 10
     - ``slot_allocator.v`` line 46, ``~entry_valid`` stuck at 0 in
       ``entry_free``
     - While every context is busy, an empty entry register no longer takes
       the next kept point. The block holds one point fewer, and a freed
       context is filled a cycle later.
     - conflicts run, points held
   * - 18
     - ``rotating_picker.v`` line 26, ``~upper_seen`` stuck at 0 in bit 13 of
       the retire picker's ``upper_first``
     - When context 13 (the second of lane 2) is the first finished context
       after the one read last, the picker grants nothing for a cycle and
       then starts again from the lowest. That query leaves a cycle late.
     - conflicts run, pairs on one lane
   * - 21
     - ``clock_gate.v`` line 10, clock inverted at the clock gate of
       reorder-buffer slot 40
     - None in zero-delay simulation. The slot's word loads at the falling
       edge inside its retire cycle instead of at the next rising edge.
     - netlist check
   * - 25
     - ``search_core.v`` line 203, the search core's empty flag stuck at 1
     - None (proof below)
     - equivalent
   * - 92
     - ``reorder_buffer.v`` line 100, the head's match bit stuck at 1 on
       release
     - Every released head requests a surfel read, unmatched results and
       markers too. The word is never used, but the read takes bank 0 for a
       cycle and resets that bank's rotating priority, so a lane's burst can
       lose a grant.
     - conflicts run, pairs at varied gaps

Tests in the conflicts run
==========================

The bench may only watch the ports, so the three timing mutants are caught
by exact cycle counts in cases where the RTL gives the same count every
time. The conflicts run sends its two streamed scans as before and then 63
more scans one at a time, all written by ``make cases``.

Points held behind busy contexts (mutant 10). Scan 2 is 40 copies of the
slow query (164 lane slots in the map frame of review row T1, 270 before).
The copies hold every context for hundreds of cycles, so the points taken
until the intake has been still for 200 cycles are what the block can hold.
That is one point a context, one in the entry register, one each in the
transform's operand and output registers and two in the intake buffer,
``6 x LANES + 5`` or 29 at four lanes. With the mutant, 28 are taken::

    points held with every context busy: 28
    BENCH FAIL conflicts: 28 points taken while every context was busy, expected 29 (cycle 8609)

Lone points (mutant 18 as first written by hand). Scans 3 to 8 are one
matched point each. The scheduler's lane choice moves on in every idle
cycle, so each is offered a cycle later than the last and reaches another
lane. Every one reaches its packet 127 cycles after the point is taken. A
picker with every bit of ``upper_first`` cleared gives 128 for scan 5.

Pairs (mutants 92 and 18). Scans 9 to 64 each hold an unmatched point that
starts in an odd bucket and a matched point that starts in an even bucket.
Both queries take nine level steps and one bucket scan, so their surfel
reads never meet, and the matched point's best surfel is outside bank 0.
The bench offers the matched point 19 cycles down to 3 cycles after the
unmatched one, LANES pairs at each gap, skipping multiples of five (where
the two would start level steps in the same cycle). The pairs of one gap
start on every lane and must give the same latency. Where the gap is not a
multiple of LANES, the two queries run on different lanes and the latency
must also be the same at every gap (107 cycles). At multiples of LANES the
matched query shares the unmatched one's lane and takes its second context,
which is where the sign-off draw's bit 13 matters::

    pair scans with a gap of 19: packet 107 cycles after the matched point
    pair scans with a gap of 16: packet 114 cycles after the matched point
    pair scans with a gap of 12: packet 113 cycles after the matched point

    mutant 92:  pair scan 13 with a gap of 18 took 108 cycles to its packet, with a gap of 19 107
    mutant 18:  pair scan 24 with a gap of 16 took 115 cycles to its packet, the first at that gap 114

An unmatched result's best index is 0, so the read that mutant 92 adds always
goes to bank 0. At most gaps it finds the bank idle and only moves that
bank's priority, which shows at the next contention. At a gap of 18 it meets
the first read of the matched point's burst.

Each failure was seen with the mutation made by hand in a copy of the RTL
under ``build/``, built and run as the sign-off command builds its bench.
The conflicts run now takes about 2 s, and the twelve runs together 17 to
23 s, depending on the machine's load.

Clock polarity (mutant 21)
==========================

The reorder buffer's slot word is read only after the slot's filled flag
sets at the rising edge that ends the retire cycle. Loading the word half a
cycle earlier therefore changes nothing in zero-delay simulation. In silicon
it would be a half-cycle path from the retire registers, with a hold race at
the other edge. A netlist check stands in. ``scripts/check_clock_polarity.py``
traces every clock pin of a flat netlist back through buffers, inverters and
clock gates to ``clk`` or ``ring_clk``, and fails on an odd number of
inversions, on any other cell on the way, or on a netlist that it cannot
read. ``make clock-polarity`` runs it on the synthesized and the final
netlist. On the netlists of the current layout build::

    fomalhaut_icp.v: 84957 cells, 22573 clock pins
      clk        gate         164 with the port's polarity
      clk        macro         18 with the port's polarity
      clk        register   20557 with the port's polarity
      ring_clk   gate           1 with the port's polarity
      ring_clk   register    1833 with the port's polarity
    PASS every clock pin sees its port's edge

``make clock-polarity-selftest`` puts an inverter in front of the clock pin
of slot 40's gate in a copy of the synthesized netlist, and the check fails
on the gate and on all 74 registers behind it::

    FAIL \u_result_path.reorder.storage[40].gate.u_icg.CLK (ICGx1_ASAP7_75t_R) sees clk through 1 inversions
    FAIL \u_result_path.reorder.storage[40].word[0]$_DFF_P_.CLK (DFFHQNx1_ASAP7_75t_R) sees clk through 1 inversions

Both targets run in CI and in ``make signoff``.

Empty flag of the search core (mutant 25)
=========================================

The flag feeds only the drained test of the boundary control, where it is
ANDed with the reorder buffer's empty flag of the same cycle. We show that
the reorder buffer's flag already implies it, so the mutant changes no
output.

Write ``E(t)`` for the value that the register loads at the end of cycle
``t`` (no context used, no entry write, retire not busy). The register holds
``E(t-1)`` in cycle ``t``, and the reset loads 1, as the mutant does. Every
query holds a reorder slot from the cycle it enters the entry register, where
the slot is allocated, until that slot is released. A slot is released only
once its filled flag is set, which happens at the end of the cycle after the
retire unit has read the query's context. Slot numbers cannot alias, because
at most 64 slots are allocated and they are released in order. Now take a
cycle ``t-1`` in which ``E`` is 0:

* A context is used. The retire unit reads it in ``t-1`` at the earliest, its
  result is valid in ``t`` and its slot fills at the end of ``t``, so the
  slot is still counted in ``t``.
* The entry port writes. The query's slot was allocated earlier, and the
  context is used from ``t`` on, as above.
* The retire unit is busy. Either it reads a context, which is the first
  case, or its result is valid in ``t-1``. The slot then fills at the end of
  ``t-1``, is released in ``t`` at the earliest, and the count drops only at
  the end of ``t``.

In each case ``occupied`` is not 0 in cycle ``t``, so the reorder buffer's
flag is 0 in ``t``. The reorder buffer's flag in ``t`` therefore implies
``E(t-1)``, which is the register's value in ``t``, and the AND is the same
with the register or with a constant 1. The same holds from a start of
zeros, because that state has no used context, no allocated slot and no
result. Lanes never write state 0 and write only contexts they have read,
so no context becomes used or free other than through the entry and retire
ports.

The sign-off's own proof gave up on this mutant within its time limit,
because the invariant spans the allocator, the context file and the
reorder buffer. As a cross-check of the argument, we ran all twelve bench runs
on a copy of the RTL with a monitor that flags any cycle after reset where
the reorder buffer is empty and the search core's flag is not. It flagged
none in 343,300 cycles, 146,668 of them with the reorder buffer empty. The
register and its gates serve nothing, but the RTL is frozen and they stay.

Results
=======

``signoff run signoff/fomalhaut_icp.toml --only bench,coverage,mutants`` at
commit e9a58ca, on four cores, took 7 minutes 28 s (bench 74 s, coverage
78 s, mutants 445 s)::

    PASS  bench        16 of 16 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 445 s
            note: survivor 21 (all): rtl/clock_gate.v:10: ... inverted at pin CLK of u_result_path.reorder.storage[40].gate.u_icg
            note: survivor 25 (all): rtl/search_core.v:203: '~(|used) & ~entry_write & ~retire_busy' stuck at 1, in the logic of u_search_core.empty

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 4
     - Run 5
   * - mutants caught, all modules
     - 26 of 30 (86.7 %)
     - 28 of 30 (93.3 %)
   * - mutants caught, control logic
     - 19 of 20 (95 %)
     - 20 of 20 (100 %)
   * - survivors
     - 10, 18, 21, 25, 92
     - 21, 25
   * - conflicts run
     - 2 scans, 312 points
     - 65 scans, 470 points
   * - workload run
     - 13,343 cycles, 37.32 lane cycles a query
     - unchanged on the cases of the old map frame

Review row T1 then turned the map frame, and ``make cases`` wrote every case
again. On the merged bench (commit f0f4568) the conflicts run gave the same
counts (29 points held, 127 cycles for each lone point, 107 cycles at a gap
of 19 and 114 at 16), and ``signoff run --only mutants`` again caught 28 of
30 and 20 of 20, with 21 and 25 surviving.

What stays open
===============

Mutants 21 and 25 still count as survivors in the sign-off figure, since no
bench run can fail on them. The netlist check and the argument above stand
in for them. The clock polarity check ran on netlists of the current layout
build, which come from the same frozen RTL, and not on a flow run of this
branch. The gate-level runs of the new conflicts run come with the whole sign-off
run of the closure layout (``r06_outline.rst``).

The new checks are exact cycle counts, and they rest on structure rather
than on the case data: the number of registers that hold a point outside the
contexts, identical lanes, a lane choice that moves on in every idle cycle,
and the five-cycle level loop. A change to any of these will fail the
conflicts run and needs its figures derived again.
