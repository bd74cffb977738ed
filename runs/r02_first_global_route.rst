=============================================
Run 2: first global route, corner groups kept
=============================================

This run judged the corner-group floorplan (review finding R10) at the first
global route. The placement had been repaired to -0.4 ps, and the global route
left 213 overflows in 151 gcells, worst 5, with setup at -27.6 ps (49
endpoints, the worst in the transform's digit rows and a lane's compare).

::

    151 overflowing gcells, worst overflow 4, total 307   (first netlist)
    151 overflowing gcells, worst overflow 5, total 213   (this run)
    WNS -27.6 ps  TNS -366.8 ps  failing endpoints 49

The overflow did not sit over the macro groups, where the plan feared M6
would run out. The congestion map put it in three places:

* the ends and pin edges of the two split macros in the spine, where nets
  between the logic on either side squeezed round them (about 860 nets crossed
  the east one, more than its M6 tracks),
* the mouth of the east band at the spine's edge, where the east banks' data
  crosses cells that had spilled out of the spine,
* under the M9 straps, whose via stacks down to the M2 rails take about a
  third of the horizontal tracks in the strap's width.

We kept the corner groups and did not move to the R90 fallback. The fixes, all
in placement and routing settings: density caps for global placement of 30 %
in a 10 um ring round each split macro and 20 % from the east one's outer side
to the spine's edge, 40 % in the east band and 50 % under the M9 straps; the
clock tree's upper nets on M4 to M7; and the global route's repair made
incrementally round the first route instead of from scratch, which had left
more overflow.

====================== ========= ========
Figure                 Run 2     Run 3
====================== ========= ========
overflow (total)       213       0
overflowing gcells     151       0
setup WNS at groute    -27.6 ps  met
====================== ========= ========

The congestion picture of this run was drawn from the router's report, since
the heat map needs a display. Only global-route overflow was judged here;
detailed routing came in run 3.
