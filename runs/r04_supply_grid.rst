===================================================
Run 4: the first whole sign-off and the supply grid
===================================================

The whole sign-off run on the layout of run 3 stopped part way, but its
power and IR groups had finished, and the drop was over the limit on both
rails. Every other group that had finished passed, apart from two gaps in the
sign-off configuration (the four unread point bits and the handshakes'
synchronizers), which were listed there.

::

    Net              : VDD
    Worstcase IR drop: 2.08e-02 V
    Percentage drop  : 2.97 %
    (VSS: 17.9 mV, 2.56 %; limit 2 %, 14 mV)

The drop came from the cell rails, not from the straps. An M1 and an M2 rail
of 18 nm have about 28 Ω/µm together, the grid had one M9 pair a column every
23.3 µm, and the rows beside each split macro, whose pair stands over the
macro, were fed from one side over about 16 µm. The worst points lay there
(20 to 21 mV) and along the spine (5 to 13 mV), while the middle bands between
the surfel groups read at most 8 mV. We first added a pair halfway between
each two over the spine alone, six in all, which halves the rail run there.
On that layout the drop fell to 1.15 % on VDD and 1.59 % on VSS, but after the
fixes below had moved the placement, a clock buffer in the west middle band
read 15.5 mV (2.21 %). The added pairs therefore run over the whole core.
Over the surfel groups they stand on the channels between macros, which have
no rows, so they feed only the middle bands.

Three more faults came up on the way and were fixed in the same round:

* The added stacks cost M3 tracks, and one M3 edge under a strap near the
  south edge stayed a track over its capacity through every congestion pass.
  The density cap under the straps went from 50 % to 40 %, and the global
  route had no overflow.
* On the first placement with the new grid, the clock tree stage fed the
  outer north-east SRAM from a distant leaf net, and it came 82 ps after the
  registers' mean (383.6 ps against 380 at SS, estimated). The stage now
  measures such a tap on its eight best candidate feeds and keeps the nearest.
* The whole sign-off run on that layout failed three items. DRC marked 38 SRAM
  stack pads on M7 as wider than 0.64 µm (M7.W.2), since those stacks took 14
  cuts across the strap; they now take four, as the rail stacks do. The
  buffer that placement found already standing at ``sum_tready`` was left
  free, and a later repair removed it, so a gate met the port (electrical,
  port_buffers); such a buffer is now kept and sized to x4. The record item wanted its first ``runs/signoff.csv``.

The SRAM stacks that stood against an M8 strap of their own net left a 16 nm
step on it, the 16 Min Step markers of the router's check since run 3. They
go now like those against the other net, and the router's check is clean.

The floorplan check had read every scan chain as broken since the port
buffers came in, because it stopped at each output's gate. It now follows the
gate where buffers alone lead on to the output.

The grid with pairs over the whole core moved the placement once more, and
its final missed setup at SS by 6.9 ps on one port path, from ``map_tvalid``
through the port buffer and a hold buffer to the map loader's ready register,
whose clock came 50 ps before the registers' mean. A timing ECO stage now runs
on the routed database before fill: it times on extracted wires, repairs setup
to a 10 ps margin and hold only where that breaks it, legalizes only new and
resized cells, and routes the touched nets again. Here it resized three cells
and routed nine nets. A first version that always repaired hold padded 455
narrow endpoints with 356 buffers where none missed, so hold repair now runs
only on a miss.

Results
=======

Flow of commit 2e798f8 from a clean build, eight threads. At commit 2b7c7a1
the CI script in a fresh clone at four threads repeated the eight-thread
figures of that commit exactly.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 3
     - Run 4
   * - SS setup WNS, final
     - +11.2 ps
     - +9.3 ps (-6.9 ps before the ECO)
   * - SS hold WNS, final
     - +25.4 ps
     - +25.1 ps
   * - FF hold WNS, final
     - +7.7 ps
     - +6.9 ps
   * - global-route overflow
     - 0
     - 0
   * - router markers
     - 16
     - 0
   * - placed standard cells (area)
     - 88,131 (13,988.5 µm²)
     - 88,889 (14,036.0 µm²)
   * - SLVT share
     - 18.4 %
     - 18.5 %
   * - clk insertion at SS, max (skew)
     - 302.3 ps (49.2 ps)
     - 299.2 ps (27.0 ps)
   * - static drop VDD / VSS
     - 2.97 % / 2.56 %
     - 1.45 % / 1.96 %
   * - context file read / write slack
     - +64.9 / +67.5 ps
     - +73.3 / +64.1 ps

Whole sign-off
==============

The whole sign-off run (``signoff run signoff/fomalhaut_icp.toml --record``)
on this layout at commit 2e798f8 took 30 minutes and passed, and wrote the
first ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS fomalhaut_icp: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    figures: power_mw=122.72 setup_slack_ns=0.010499 hold_slack_ns=0.00445
    VDD worst drop 10.2 mV (1.45 %), VSS 13.7 mV (1.96 %)

The worst VSS drop lies at the west split macro, whose current enters its
thinned stacks through the macro's own M4 stripes, and is close to the
limit. Sign-off reads hold 2.5 ps tighter than the flow's final report
(+4.45 ps against +6.9 ps at FF) and setup 1.2 ps better (+10.5 ps).

What the run does not cover: its DRC runs the deck on 131 of the die's 651
windows, drawn by seed, and five of the mutants drawn survive within the
bars (26 of 30, 19 of 20 in control logic). The project's own checks (flow
gate, insertion delay, context file, scan shift, floorplan and the four-state
reset check, with the self-tests of the insertion, context file and
floorplan checks) passed on the same layout.

``make signoff`` then ran in a fresh clone of commit 3949b11, after the CI
script had built it from scratch, and passed in 27 minutes: the whole
sign-off again gave SIGNOFF PASS, with the record group's 18 figures within
their bounds of ``runs/signoff.csv`` (that clone has no locked limits beside
it, so its lock group did not apply), and every own check and self-test
passed.
