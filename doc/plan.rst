===========================
fomalhaut-icp specification
===========================

fomalhaut-icp is the correspondence and normal-equation engine of the ECU's
lidar localization. For every point of a scan it finds the nearest map surfel
inside a squared-distance gate and adds that correspondence to the
point-to-plane normal equations. The ECU's CPU builds the map as a balanced
k-d tree and loads it over the map stream, sets the pose, box, gate and
weights over the configuration ring, streams the scan, and solves the 6x6
system from the 27 sums that the block returns after each scan. The block is
one flat hard macro in ASAP7, clocked at 1.41 GHz (709 ps), with about 85,000
placed cells and 18 SRAM macros.

This document is the design and its physical plan. Everything seen at the
ports and registers is specified in ``interface.rst``, the notes for the
chip's top level are in ``integration.rst``, and the review findings with
their fixes are in ``design_review.rst``.


How a scan flows
================

A scan arrives on the point stream, one point a beat, and ends with the beat
that carries TLAST. Each point passes through the transform, which applies the
loaded pose and tests the result against the box. A point outside the box is
counted as a drop and goes no further. A point inside the box gets a sequence
number, the reorder-buffer slot of that number and a free query context, and
from then on one search lane walks it through the tree. The lane descends to
a leaf, scans the leaf's bucket of eight surfels and backtracks through the
query's stack until no nearer surfel can remain.

The retire unit then frees the context and files the result in its slot of
the 64-slot reorder buffer. The reorder buffer releases results in sequence
order. For a match it reads the best surfel again from its bank, and the
normal-equation unit forms the residual, the weight and the Jacobian row and
adds them into 27 saturating sums. When the result of the scan's TLAST point
has been added, the sums and a status word move to the output snapshot and
leave on the sum stream as one 28-beat packet, and the accumulators clear for
the next scan. While a packet waits for the consumer, the next scan's results
wait in the reorder buffer.

We reorder because a saturating sum depends on the order of its terms.
Queries finish out of order whenever a backtrack or a bank conflict delays one
of them, and the reorder buffer makes the sums bit-exact against the model
whatever the timing. A dropped point takes no slot, except that a dropped
point with TLAST leaves a marker in the next slot so that its scan still ends
in its place.

The map and the configuration change only at a drained scan boundary. When a
map is offered or a configuration copy is requested, the intake stops after
the next TLAST point (at once if no point of a new scan has been taken). Once
the transform, the contexts, the reorder buffer and the normal-equation unit
are empty and the last scan's sums are in the snapshot, the copy is made
first and then the map is taken. The reorder buffer reads surfels again, and
the pose, gate and weights act at different depths of the pipeline, so
nothing less than a drained pipeline keeps one scan on one map and one
configuration.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - point intake
     - AXI4-Stream slave. The port is registered, ``pt_tready`` comes from a
       flip-flop, and a two-entry buffer takes the beats that arrive after
       it falls. Stops at the drained-boundary hold.
   * - transform
     - ``p' = R p + t`` one row of ``R`` a cycle through three 16x20
       multipliers, so one point every three cycles. Rounding, saturation to
       20 bits and the inclusive box test follow in two more stages.
   * - slot allocator
     - Gives each kept point and each dropped TLAST point the next reorder
       slot, counts drops per scan into a four-deep FIFO and holds the next
       query in the entry register.
   * - query scheduler
     - Writes the query into a free context through the entry port, taking
       the lanes in turn.
   * - context file
     - LANES x 6 entries of 125 flip-flops, one clock gate an entry. Each
       lane has a read and a write port on its own six entries. The entry
       port and the retire port reach every entry.
   * - search lane (LANES of them)
     - The five-stage level loop and the bucket scan below.
   * - bank crossbar
     - One arbiter a macro (18), granting in the cycle of the request with
       rotating priority, plus address and read-return multiplexers and the
       reorder buffer's read register beside the macros.
   * - retire unit
     - Reads a finished context, frees it and files the result in the reorder
       buffer.
   * - reorder buffer
     - 64 slots by sequence number, one clock gate a slot. Releases in order,
       reads the best surfel again for a match and hands the correspondence
       on.
   * - normal-equation unit
     - Residual, weight, Jacobian row and the 21 + 6 saturating 48-bit sums
       in three accumulator lanes, plus the scan's counters.
   * - sum output
     - The snapshot of one packet and its 28 beats.
   * - map loader
     - Writes the split banks, the surfel banks and the 31 top-level split
       registers from the map stream, and checks the map's length.
   * - configuration ring
     - Ring segment, shadow and status copy on ``ring_clk``, and the ring
       sides of the configuration and status handshakes.
   * - core configuration
     - The core's copy of the configuration and the core side of the
       configuration handshake.
   * - status sender
     - The core side of the status handshake.
   * - boundary control
     - Raises the hold and orders the copy and the map load at the drained
       boundary.

The sizing parameter is ``LANES``, planned at 4 and accepted from 2 to 5.


Tree and memories
=================

The map holds 4,096 surfels (position and unit normal) in 512 buckets of
eight, under a complete binary tree of 511 internal nodes. We number the tree
as a heap, so that no node stores a pointer. Node ``i`` has its children at
``2i+1`` and ``2i+2``, node ``i`` is internal for ``i < 511``, and nodes 511
to 1022 are the leaves, with bucket ``b = i - 511``. A node at depth ``d``
splits on axis ``d mod 3`` (x, y, z), and a query goes left when its
coordinate on that axis is at most the split value. This is the pointer-free
indexing of FLi-SLAM: Algorithm Hardware Codesign for Iterative Closest Point
Registration in 3D LiDAR SLAM, Section III.B. Unlike that design we backtrack,
with a bounded stack of pending subtrees over a tree of fixed depth, much as
FOG: Fast Octree Generator for LiDAR Point Clouds, Section II.B keeps its
parent nodes for backtracking.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Memory
     - Built from
     - Contents
   * - split banks 0 and 1
     - 2 x ``fakeram7_256x32``
     - Node ``i`` in bank ``i mod 2`` at address ``i >> 1``, value in bits
       19:0. Lanes read them for depths 5 to 8.
   * - top-level splits
     - 31 x 20 flip-flops
     - Nodes 0 to 30 (depths 0 to 4), written with the map and read by every
       lane without arbitration.
   * - surfel banks 0 to 15
     - 16 x ``fakeram_256x128``
     - Surfel ``s`` of bucket ``b = s >> 3`` and slot ``k = s & 7`` in bank
       ``8(b mod 2) + k`` at address ``b >> 1``.
   * - context file
     - LANES x 6 x 125 flip-flops
     - One in-flight query per entry.

A bucket is striped over the eight banks of its group, so a lane reads one
surfel a cycle and a bucket scan touches each bank of the group once. Two
single-port split banks cannot serve four or five lanes on every level, which
is why the five upper levels come from registers (see Throughput). The map
loader also writes nodes 0 to 30 into the banks, where they are never read.

Every macro sits behind a wrapper (``sram_surfel``, ``sram_split``). The
kit's behavioural views OR a write into the array and return unknown data
with the enable low, so the testbench uses the project's own models of both
macros, in which a write replaces the word and the read data holds while the
enable is low.

Bank crossbar
-------------

Every macro has its own arbiter, and all 18 decide in the cycle of the
request. A requester drives its request in cycle ``t``, the winner's address
reaches the macro pins in ``t``, and the macro captures it at the end of
``t``. The crossbar registers which macro each requester won, and in
``t+1`` its return multiplexer presents the word to a lane, which registers
it at the end of ``t+1``. The reorder buffer sits far from the macros, so
its word is registered once more beside them and reaches it in ``t+2``. A
requester that is not granted asks again in the next cycle.

The surfel arbiters rotate priority among the lanes and the reorder buffer,
and the split arbiters among the lanes. While the map loader writes, it holds
off the grants of every arbiter, which keeps its bank decode off the grant
path. It writes only at a drained boundary, where no other request is
waiting.

Query context
-------------

An entry holds one query. Of its 128 bits, 125 are stored, and the three
spare bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bits
     - Field
     - Value at entry
   * - 59:0
     - point ``p'``, x in 19:0, y in 39:20, z in 59:40
     - from the transform
   * - 65:60
     - reorder slot
     - from the slot allocator
   * - 75:66
     - node, as the heap position ``m = n + 1``
     - 1 (the root)
   * - 87:76
     - best surfel index
     - 0
   * - 111:88
     - best squared distance
     - the gate ``G``
   * - 120:112
     - stack, bit ``d`` for depth ``d``
     - 0
   * - 121
     - overflow flag
     - 0
   * - 122
     - matched, set when a surfel below the best has been taken
     - 0
   * - 124:123
     - state: 0 free, 1 descend, 2 pop, 3 done
     - 1
   * - 127:125
     - spare, not stored
     - 

In the descend state the node field is the node that the next step visits.
In the pop state it is the child, on the current path, of the ancestor that
the next pop tests, so the ancestor is ``m >> 1`` and its far child is
``m ^ 1``. A lane reads every field but the slot and writes bits 124:66
back. The point and the slot are written only at entry, and the retire port
reads the point, the slot, the best index and bits 122:121. The matched bit
is the same as ``best < G`` and saves the retire port a 24-bit compare.

Search rules
------------

Every stacked entry is the far child of an ancestor of the current node, and
a push always goes deeper than the entries already stacked. The stack is
therefore a set of depths, and bit ``d`` of the mask means that the far child
of the ancestor at depth ``d`` is still to be searched. The rules below are
the model's, and the lanes follow them step for step.

* Descend at internal node ``n`` of depth ``d``. Form
  ``e = p'[d mod 3] - split[n]``. The near child is ``2n+1`` when ``e <= 0``
  and ``2n+2`` otherwise, and the far child is the other one. If
  ``sq(e) < best``, push depth ``d``, and if four bits are already set, first
  clear the lowest set bit and set the overflow flag. Continue at the near
  child.
* Scan the leaf's bucket ``b`` for ``k = 0`` to 7 in that order. Surfel
  ``8b + k`` becomes the best when its distance is strictly smaller than the
  best, so a tie keeps the surfel found first.
* After a leaf, the query ends if the mask is empty. Otherwise pop the
  deepest set bit ``d``, read the split of the ancestor at depth ``d`` again
  and test ``sq(e) < best`` with the current best. On success the query
  descends into that ancestor's far child, and on failure it pops again or
  ends.
* The result is a match when ``best < G``. The best index and distance are
  meaningful only for a match, and the overflow flag travels with the result
  either way.

A fifth push drops the shallowest pending subtree, which is the one least
likely to hold a nearer surfel, and the overflow count in the status word
tells the CPU how often that happened.

Heap numbering makes the pop cheap. With ``m = n + 1``, the bits of ``m``
below its top set bit spell the path from the root (0 for left). For a leaf
(``m`` has ten bits) the ancestor at depth ``d`` is ``m >> (9 - d)``, and the
far child of that ancestor is ``(m >> (8 - d)) ^ 1``, both in the ``m`` form.
The context keeps its node in this form, and a leaf's bucket is ``m - 512``.

Worked example
--------------

We follow one query with ``p' = (1000, 2000, 300)`` mm and a gate of 250,000
mm\ :sup:`2` (500 mm). The split values on its path are made up for the
example.

.. list-table::
   :header-rows: 1
   :widths: 7 9 7 10 9 13 30 15

   * - Step
     - Node
     - Axis
     - Split
     - ``e``
     - ``sq(e)``
     - Action
     - Stack after
   * - 1
     - 0
     - x
     - 1200
     - -200
     - 40,000
     - left to 1, push 0
     - {0}
   * - 2
     - 1
     - y
     - 1000
     - 1000
     - 1,000,000
     - right to 4
     - {0}
   * - 3
     - 4
     - z
     - 250
     - 50
     - 2,500
     - right to 10, push 2
     - {0, 2}
   * - 4
     - 10
     - x
     - 1100
     - -100
     - 10,000
     - left to 21, push 3
     - {0, 2, 3}
   * - 5
     - 21
     - y
     - 2300
     - -300
     - 90,000
     - left to 43, push 4
     - {0, 2, 3, 4}
   * - 6
     - 43
     - z
     - 310
     - -10
     - 100
     - left to 87, push 5 with overflow
     - {2, 3, 4, 5}
   * - 7
     - 87
     - x
     - 300
     - 700
     - 490,000
     - right to 176
     - {2, 3, 4, 5}
   * - 8
     - 176
     - y
     - 1500
     - 500
     - 250,000
     - right to 354, no push (not below the best)
     - {2, 3, 4, 5}
   * - 9
     - 354
     - z
     - -500
     - 800
     - 640,000
     - right to leaf 710
     - {2, 3, 4, 5}

Steps 1 to 5 read the top-level split registers, and steps 6 to 9 read the
split banks (node 43 is bank 1 at address 21). At step 6 the stack already
holds four depths, so the push of depth 5 clears depth 0, the lowest, and
sets the overflow flag. The root's far child (node 2) is lost, and step 8
shows that a split difference equal to the best does not push.

Leaf 710 is bucket 199, so the lane reads surfels 1592 to 1599 from banks 8
to 15 at address 99, one a cycle. Say slot 0 is 4,096 mm or more away on
one axis (distance 16,777,215), slot 1 is at 52,000 and slot 3 and slot 6
are both at 1,900. The best becomes 52,000 at surfel 1593, then 1,900 at
surfel 1595, and slot 6 ties and is not taken.

The query now pops. The leaf has ``m = 711`` (binary 1011000111). The deepest
bit is 5, whose ancestor is ``711 >> 4 = 44``, node 43 again, with
``sq(e) = 100 < 1,900``. The far child is ``(711 >> 3) ^ 1 = 89``, node 88,
and the query descends from depth 6 through nodes 88, 178 and 358 (splits
950, 1900 and 0 on x, y and z give differences of 50, 100 and 300, none of
which pushes) to leaf 718, bucket 207, which holds nothing below 1,900. The
remaining pops read nodes 21, 10 and 4, whose squared differences of 90,000,
10,000 and 2,500 are all at least 1,900, so each is dropped. The stack is
then empty and the query ends with a match at surfel 1595, distance 1,900,
overflow set.

The query took 32 lane slots: nine level steps, a burst of eight, one pop,
three level steps, a second burst and three failed pops. Eight of its 16
split reads went to the banks. The lost root entry would have failed its
test anyway (40,000 is above 1,900), which is the usual case for an overflow.


Search lane
===========

A lane runs one tree level of one query in five cycles, from the context read
to the write-back, and starts a step in every cycle in which one of its
contexts is ready.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Stage
     - Cycle
     - Work
     - What binds at 709 ps
   * - CTX
     - 1
     - Pick a ready context, read it through the lane's read port into the
       operand registers and register its bank request, one-hot over the
       18 macros.
     - The pick among six ready flags, the 6:1 multiplexer of 125 bits and
       the wire from the context slice to the lane.
   * - REQ
     - 2
     - Present the request to the arbiters, take the grant and drive the
       SRAM pins. A top-level split is read from the registers instead.
     - Arbitration and grant, then the wire out to the outer macros, whose
       address pins lie about 130 µm to the side of the spine's centre line,
       and the macro's 50 ps input setup.
   * - MEM
     - 3
     - SRAM read, return multiplexer, lane data register. The next node
       after a failing pop is formed beside it.
     - Clock-to-output of 240 ps (218 ps in the typical view with 10 %
       derate), about 120 ps of buffered wire back and about 100 ps of
       return multiplexer. About 190 ps remain.
   * - EXE
     - 4
     - The split difference, the far and side tests, and the square of the
       low 13 bits with the inverted best added in, left as three rows.
     - A 4-bit subtraction and two selects for the borrow into bit 12,
       then three levels of 3:2 compression.
   * - UPD
     - 5
     - One 3:2 level and the sign of ``sq(e) - best``, then the child, the
       push or pop and the write-back through the lane's write port.
     - The sign from four short carry chains, then the last multiplexer of
       the write data and the wire to the context slice.

The next step of the same query reads its context in cycle 6, so no bypass
is needed. A lane that loses arbitration retries the same request in the
next cycle. Top-level nodes (depths 0 to 4) need no bank, and their level
step passes REQ and MEM with the register value.

What a context reads next (a bucket in surfel group 0 or 1, a split in bank
0 or 1, or a top-level split) is decoded for all six contexts from their
state and node bits beside the picker. Only a five-way choice then follows
the pick, and REQ starts from a registered request.

EXE does not resolve the square to one word. A 21-bit subtraction followed
by a 12-bit squarer and its final adder was estimated at about 850 ps at SS,
so EXE splits the difference at bit 12. The low twelve bits are subtracted in
three 4-bit pieces, and the upper two are formed for both borrows in, so the
borrow into bit 12 is known after two multiplexers. A separate subtraction of
bits 12 to 19 only tells whether ``|e|`` is 4,096 or more and on which side
of the split the point lies. The low 13 bits are squared as a signed number,
which is exact whenever ``|e| <= 4095``. At -4,096 the square is ``2^24``,
which no best reaches. A level step puts its split coordinate on the first of
the three squarers, and the inverted best is one more row of that squarer's
compressor, so EXE hands UPD three rows whose sum is ``sq(e) - best - 1``
modulo ``2^26``.

UPD adds those rows in one 3:2 level, puts the missing 1 into the empty bit 0
of the carry row, and takes the sign of the sum from four short carry chains
(one of seven bits and three of six, the upper three built for both carries
in) joined as a carry select. The fields to write back are formed for both
outcomes of the compare beside it, so the sign drives only the last
multiplexer before the write port. Placement of commit 36c32d7, timed with
ideal clocks and estimated wires at SS, meets 709 ps with 28.8 ps to spare
after repair. Before repair its worst lane path, in EXE, missed by 12.5 ps.

A leaf is scanned as a burst of eight reads, one a cycle, one from each bank
of its group. The bucket scan is not a tree level, so its distance takes more
stages than a level step.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work in a bucket scan
   * - CTX
     - As for a level step. The request names the first bank of the
       bucket's group.
   * - REQ
     - Eight reads, one a grant, slot ``k`` from bank ``8(b mod 2) + k`` at
       address ``b >> 1``. The request moves on one bank at each grant, and
       no other context enters REQ until the eighth read is granted.
   * - MEM
     - As for a level step, one surfel a cycle.
   * - EXE
     - The three differences and squares, nine rows.
   * - SUM
     - Nine rows to two.
   * - ADD
     - The distance as one word. It counts as far when any axis was far or
       the sum is ``2^24`` or more.
   * - CMP
     - The distance against the kept best and against the last candidate at
       once. The running best is chosen between them in the next cycle.
   * - write-back
     - After the eighth surfel the result waits in a holding register until
       a cycle in which no level step writes, and is then written once.

Without conflicts a bucket scan reads its context in cycle 1, makes its
reads in cycles 2 to 9 and writes back in cycle 15 at the earliest. It
occupies REQ, and so eight lane slots, for the eight reads only. A lost grant
stalls the burst rather than letting a later slot go first, because the
compares must run in slot order for ties to keep the first surfel.

Each stage register after CTX sits behind clock gates, and we split it by how
often its bits change. A step's own fields (context, node, stack, best and
the point) stay the same over the eight reads of a burst, so they load only
for a level step or a burst's first read. The read's fields (surfel word,
slot, square rows) load at every read. The y and z halves of the operands,
the data and the square rows load only for bursts, so their squarers stand
still through level steps, whose result uses x alone. The running best loads
only while a burst is in ADD or CMP, and the held result only at the burst's
last read.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Enable
     - Registers
     - Duty on the workload run
   * - ``issue_load``
     - operand registers after CTX
     - 30 %
   * - ``step_start`` (``issue_valid`` at slot 0)
     - step fields after REQ
     - 34 %
   * - ``step_start & issue_burst``
     - y and z of the point after REQ
     - 4 %
   * - ``memory_valid``
     - x word and slot after MEM
     - 59 %
   * - ``memory_start``
     - step fields after MEM
     - 30 %
   * - ``memory_valid & memory_burst``
     - y and z of the word after MEM
     - 33 %
   * - ``memory_start & memory_burst``
     - y and z of the point after MEM
     - 4 %
   * - ``execute_valid``
     - x rows, far and side flags and slot after EXE
     - 59 %
   * - ``execute_start``
     - step fields after EXE
     - 30 %
   * - ``execute_valid & execute_burst``
     - y and z rows after EXE
     - 33 %
   * - ``sum_load``, ``sum_valid``
     - read fields after SUM and ADD
     - 33 %
   * - ``sum_step_load``, ``sum_start``
     - step fields after SUM and ADD
     - 4 %
   * - ``burst_start | total_valid``
     - running best and last candidate
     - 37 %
   * - ``total_end``
     - held burst result
     - 4 %

The step fields after REQ load while the step waits for its grant, so the
grant stays off that gate's enable, and a lost grant only loads the same
values again. The slot after REQ loads in every cycle, because three flops do
not pay for a gate.


Number formats and arithmetic
=============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - coordinates, translation, box, split values
     - signed 20-bit millimetres
   * - rotation and normals
     - signed 16-bit with 14 fraction bits (16384 is 1.0)
   * - gate, squared distances
     - unsigned 24-bit mm\ :sup:`2`
   * - residual ``r``
     - signed 20-bit, in 1/16 mm
   * - weights
     - unsigned 16-bit
   * - sums
     - signed 48-bit, saturating

Every operation below is exact integer arithmetic, and ``>>>`` is the
arithmetic shift, which rounds toward minus infinity. Any evaluation order
gives the same bits, so the lanes and the normal-equation unit may be
pipelined or iterated as timing asks.

Transform and box
-----------------

For each axis ``i``::

   acc_i = R_i0*x + R_i1*y + R_i2*z + (t_i << 14) + 8192
   p'_i  = saturate20(acc_i >>> 14)

Adding 8192 before the shift rounds half up at bit 13, and ``saturate20``
clamps to -524,288 and 524,287. The point is kept when
``min_i <= p'_i <= max_i`` on all three axes, with signed compares.

Distances
---------

For a difference ``e`` of 21 bits, ``sq(e) = e*e`` when ``|e| <= 4095`` and
16,777,215 (``2^24 - 1``) otherwise. The distance between a point and a
surfel is ``min(sq(ex) + sq(ey) + sq(ez), 2^24 - 1)``.

The clamp costs nothing in accuracy because the gate is at most
``2^24 - 1`` and every test is strict. The best starts at the gate, so a
clamped value cannot be below it, and a true square of a difference of
4,096 mm or more (at least 16,777,216) fails the same test. Compares therefore
match full-width squares bit for bit, and the squarers are 12 bits wide. A
matched point has every axis difference within 4,095 mm for the same reason.

Residual, weight and Jacobian
-----------------------------

For a matched point with surfel position ``s`` and normal ``n``::

   e_i   = p'_i - s_i                          (|e_i| <= 4095)
   r     = (nx*ex + ny*ey + nz*ez + 512) >>> 10
   index = min(|r| >> weight_shift, 31)
   w     = weight_table[index]
   c     = p' x n                              (c_x = p'_y*n_z - p'_z*n_y, and so on)
   a_i   = (c_i + 8192) >>> 14
   J     = [a_x, a_y, a_z, n_x, n_y, n_z]

The residual comes out in 1/16 mm. With a weight shift of 4, ``|r| >> 4`` is
the residual in whole millimetres and the 32 table entries cover 0 to 31 mm,
with the last entry for anything beyond.

Sums
----

For ``i <= j`` the unit adds ``(w * J_i * J_j) >>> 16`` to ``H_ij``, and for
each ``i`` it adds ``(w * J_i * r) >>> 16`` to ``g_i``. Each product is formed
exactly, shifted, and added to a 48-bit accumulator that clamps its own result
to ``-2^47`` and ``2^47 - 1`` on every add. Unmatched points add nothing.

Widths
------

The bounds follow from the input formats alone (``|R|, |n| <= 2^15``,
``|p'|, |t| <= 2^19``, ``w < 2^16``), so no configuration or map can overflow
an intermediate.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Bound
     - Bits (signed unless noted)
   * - transform ``acc``
     - ``3*2^34 + 2^33 + 2^13 < 2^36``
     - 37
   * - ``e`` of a split or surfel
     - ``|e| < 2^20``
     - 21
   * - sum of three squares
     - ``3 * 4095^2 < 2^26``, then clamped
     - 26 unsigned
   * - residual before the shift
     - ``3 * 2^15 * 4095 < 2^29``
     - 30
   * - ``r``
     - ``|r| <= 393,120 < 2^19``
     - 20
   * - ``c``
     - ``|c| <= 2^35 - 2^15``
     - 37
   * - ``a``
     - ``|a| <= 2^21 - 2``
     - 22
   * - ``w * a_i * a_j``
     - ``< 2^16 * 2^21 * 2^21 = 2^58``
     - 59
   * - ``w * a_i * r``
     - ``< 2^16 * 2^21 * 2^19 = 2^56``
     - 57
   * - any term after ``>>> 16``
     - ``< 2^42``
     - 43

Every term is below ``2^42``, so a single term cannot saturate a 48-bit
sum, and any sum takes at least 32 worst-case terms before it clamps. In
practice the margin is much larger. A unit normal keeps ``|a|`` at most the
point's range in millimetres, so a point 50 m away adds at most
``50,000^2 = 2.5 * 10^9`` to ``H_00``, and about 56,000 such points fit
before ``2^47``.

The sum packet, its beat order and the status word are specified in
``interface.rst``.


Clamp flag
==========

A clamped sum leaves the block as its rail value, and the ECU's solver cannot
tell it from a large exact sum. Status bit 56 therefore says that at least one
of the scan's 27 sums was clamped. The flag came as a customer request after
release 1.1 and will reach silicon as a metal-only change, so it adds two
flip-flops and a handful of gates and leaves every other register and clock
as it was.

Where a clamp happens
---------------------

Each accumulator lane holds its nine sums in 49 bits. An add reads the
stored sum (``stored`` in ``accumulator_lane``), saturates it to 48 bits into
``selected``, adds the term and writes the 49-bit result back. A stored value
outside the 48-bit range, with bit 48 unlike bit 47, is clamped when it is
next read. That read is the lane's next add to the sum, or, after the scan's
last add, the sum output's read of the snapshot (``beat_sum`` in
``sum_output``). A clamp is exactly such a read. Every stored value is read
once more before the sums clear, so the flag is 1 exactly when some add gave
an exact sum outside the range, which is how the model computes it.

Registers and path
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Register
     - Unit
     - Clock
     - Next value
   * - ``clamp_seen``
     - normal-equation unit
     - ``clk``, ungated
     - ``~clear & (clamp_seen | lane0_clamp | lane1_clamp | lane2_clamp)``
   * - ``packet_clamped``
     - sum output
     - ``output_clk``, the output register's gate (``snapshot_load |
       advance``)
     - ``beat_clamped | (snapshot_load ? snapshot_clamped :
       packet_clamped)``

Each lane brings out ``clamp = stored[48] ^ stored[47]``. ``stored`` is an
AND-OR of the sums under ``read_step`` and reads 0 in a cycle without a read
step, so ``clamp`` needs no qualifier. ``clamp_seen`` collects the three
lanes over the scan and clears with the sums (``clear = rst |
snapshot_load``). It leaves the unit as ``snapshot_clamped`` and passes
``result_path`` to the sum output. There ``packet_clamped`` takes it as the
snapshot loads, together with the clamp of sum 0 (``beat_clamped =
beat_sum[48] ^ beat_sum[47]``), and adds the clamp of each later sum as it
enters the output register. The status beat is ``{7'd0, packet_clamped,
status}``. At the final beat the snapshot has shifted out its last sum and
``beat_sum`` reads 0, so ``packet_clamped`` holds.

We keep one register in each unit because the two sets of reads belong to
different times. The lanes read before the snapshot, and the sum output reads
after it, while the next scan's adds already run in the lanes. Clearing
``clamp_seen`` at the snapshot and loading ``packet_clamped`` there hands the
flag over with the sums, so each packet carries the flag of its own scan even
when back-to-back scans overlap. A register per lane would only add flops for
an OR that one register makes, and one register for both units would mix the
scan being sent with the scan being added.

Timing of the last add
----------------------

A correspondence's lanes read at tokens 19 to 27 and write at tokens 20 to
28. The snapshot loads only when every token is clear, so at least one cycle
after token 28, and ``clamp_seen`` has taken the last lane read (token 27)
two edges before. The snapshot therefore always sees it.

A clamp in the scan's last add, just before ``sum_tlast``, is read by no lane.
The sum output reads it instead, with this sequence on the output register's
gate:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Edge
     - Output register takes
     - ``packet_clamped`` after the edge
   * - ``snapshot_load``
     - sum 0
     - ``snapshot_clamped`` or the clamp of sum 0
   * - advance at beat ``k`` (1 to 26)
     - sum ``k``
     - its old value or the clamp of sum ``k``
   * - advance at beat 27
     - the status word, bit 56 from ``packet_clamped``
     - unchanged

Sum 26 (``g5``) is the last to enter, one advance before the status word, so
the flag of the status word includes it. Scan 4 of the saturation run ends on
such a clamp of ``H11``.

The new paths are about as deep as the saturation paths beside them.
``clamp`` is the XOR that already selects the saturation of ``selected``,
followed by a three-input OR and an AND into ``clamp_seen``, and
``beat_clamped`` is the XOR that selects ``saturated`` in the sum output,
followed by a multiplexer and an OR. In layout the change is made on spare
cells of release 1.2 (see Spare cells), and its paths' slack at SS and FF
stands in the release 1.3 run records.

Verification
------------

The saturation run carries the flag's cases in its scans 2 to 8, which the
test cases' own notes describe: a clamp at the bottom rail that lane 0 reads
and that comes back in range, sums above half the rail without a clamp, a
clamp at the last add, a scan of dropped points, a core reset and a ring reset
after a lane has read a clamp, and the scan after the core reset. The
testbench checks bit 56 of every status word on its own and then every other
bit, as before. The saturation run grew from 7 s of simulation to 8 to 10 s,
and the twelve runs together take 17 to 21 s.

With the flag in, the runs cover every line of the RTL (1,000 of 1,000) and
430 of its 431 branches (99.8 %). The branch they miss is the saturation of
the scan's drop count in the slot allocator, as before. The sign-off's own
mutants (a random draw over all modules) caught 28 of 30, and 20 of 20 in
control logic, with no mutant drawn on the flag's lines.

No scan that the top-level testbench can afford clamps a sum of lane 1 or
lane 2 alone. Such a sum is either an ``a``-``n`` sum, which is at most the
geometric mean of an ``a``-``a`` sum and an ``n``-``n`` sum (whose terms are
below 2\ :sup:`30`), or one of ``g3`` to ``g5``, whose terms are about
2\ :sup:`33` at most. An ``a``-``n`` sum therefore passes a rail only after an
``a``-``a`` sum of lane 0 has, and ``g4`` alone needs some 2\ :sup:`15` points
without a lever arm, twice the saturation run's points.

The unit testbench ``tb/flag_unit_tb.sv`` (``make flag-unit``) covers those
cases. It drives the normal-equation unit and the sum output as
``result_path`` wires them, sets one stored sum close to a rail before a scan,
and checks every beat of each packet against terms worked out by hand from
the unit's arithmetic. For example, the point (400, 300, 100) mm against a
surfel 20 mm away along the normal (0, 0.5, 0.5), with every weight at
32,768, adds 1,310,720 to ``g5``. ``g5`` set to 2\ :sup:`47` - 1 - 1,310,720
before such a scan ends it exactly on the top rail with bit 56 at 0, and one
more gives the rail with bit 56 at 1. The testbench runs 17 packets in about
0.2 s.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Bit 56
   * - One correspondence
     - 0
   * - A clamp read only by lane 0, 1 or 2, at the TLAST result's token 27
       (``g2``, ``g4``, ``g5``, and ``g4`` at the bottom rail), the sum back
       in range
     - 1
   * - A clamp read only by the sum output, at sum 0 (``H00``), sum 26
       (``g5``) and, at the bottom rail, sum 23 (``g2``)
     - 1
   * - ``g5`` on the top rail and ``g2`` on the bottom rail exactly
     - 0
   * - A scan without a match, after a flagged scan
     - 0
   * - Back-to-back scans behind a held packet, flagged then clean, and clean
       then flagged
     - 1, 0 and 0, 1
   * - Core reset in mid-scan after a clamp, and during a flagged packet, each
       followed by a result in the first cycle after the reset
     - 0

``tb/flag_mutants.py`` runs copies of the RTL, each with one change to the
flag's lines, through the unit testbench and the saturation run. A mutant is
caught when either fails. All 18 are caught, the two without ``lane1_clamp``
or ``lane2_clamp`` in ``clamp_seen`` by the unit testbench alone.


Throughput
==========

The sustained rate must be at least ``LANES/48`` queries a cycle. A lane
starts at most one step a cycle, so this is the same as saying that a query
may use at most 48 lane slots on average, counting the slots lost to retries
and idle cycles. The workload run measures it as ``lane_cycles_per_query``
over its two scenes. Each scene is timed from its first accepted point to its
last sum beat, and the two times, added and multiplied by ``LANES``, are
divided by the kept points of both. The map load between the scenes is left
out, since it is not part of the point rate. The specification's limit is 48.

A query without backtracking takes 17 slots, nine level steps and a burst of
eight. A backtrack from depth ``d`` costs a pop, ``8 - d`` level steps and
another burst, 12 slots for ``d = 5``, and a pop that fails costs one slot.
The worked example takes 32 slots and a query with two backtracks from depth
5 takes 41, so the budget of 48 covers about two and a half such backtracks
with some room for conflicts.

A context starts a step at most every fifth cycle, because its next step
reads the context written back at the end of UPD. Six entries a lane are
therefore the least that keeps a lane busy, five in the level loop and one
ready.

Map frame
---------

These counts hold only if few queries backtrack far, and that depends on the
frame in which the CPU builds the map. The split axis cycles with depth. In a
map built level with the street, a z split inside a stretch of flat road
divides surfels of one plane, and so do x and y splits along a wall. A query
near the road or a wall then has a small split difference at almost every
such node, passes the push and pop tests and scans many buckets. The
reference model puts the workload's street crossing at 68.1 lane slots a
query in a level frame, against the 48 allowed.

The map frame is therefore turned so that the street's up direction ``u``
lands on a diagonal of the map's axes, ``(1, 1, 1)/sqrt(3)`` or the same with
any signs. A facade's normal is square to ``u``, so at its worst heading it
comes within ``asin(|u_i|)`` of axis ``i``. With ``u`` on the diagonal that
is 35.26 degrees on every axis, for a facade at any heading, and the road's
normal is 54.74 degrees from every axis. Any other ``u`` has a smaller
component on some axis and brings some facade heading closer to that axis.

We write the turn from the street frame to the map frame as
``Rz(yaw) Ry(pitch) Rx(roll)``, each a right-handed rotation about the named
axis in degrees, with roll applied first. ``u`` is then the third column of
that matrix::

   u = (cos(yaw) sin(pitch) cos(roll) + sin(yaw) sin(roll),
        sin(yaw) sin(pitch) cos(roll) - cos(yaw) sin(roll),
        cos(pitch) cos(roll))

Yaw 45, pitch 54.74 (``acos(1/sqrt(3))``) and roll 0 put ``u`` on
``(1, 1, 1)/sqrt(3)``. A facade's heading is the direction that it faces,
counted from the street's x axis toward its y axis. With that turn, facades
at headings of 0, 60, 120 degrees and so on are the worst, 35.26 degrees
from the nearest axis, and those at 30, 90, 150 degrees and so on the best,
at 45 degrees. Once ``u`` is fixed, any further turn about it only moves
these headings.

The first turn, 27 degrees of yaw, 35 of pitch and 20 of roll, put ``u`` at
(0.636, -0.060, 0.770). A facade at a heading of 68.1 degrees then had its
normal at (0.039, 0.998, 0.046), 3.4 degrees from the y axis, and the
workload's crossing, with facades at 0 and 90 degrees only, could not show
it. By the model, queries on such a facade take about 35 to 40 lane slots,
against about 30 at other headings.

The workload run therefore has a second scene, a plaza ringed by 24 facades
that face every 15 degrees. In the turned frame the model puts the crossing
at 29.2 lane slots a query and the plaza at 29.3 (47.5 in a level frame).
The workload run measures 36.77 lane cycles a query on the crossing and
35.37 on the plaza, 36.07 over both (26,058 cycles for 2,890 kept points at
four lanes).

The rate of ``LANES/48`` therefore holds only if the CPU builds the map in
such a frame and turns the solved pose back into its own frame. A map built
level with the street misses the rate. The integration notes give this as
one of the CPU's duties.

Top-level split registers
-------------------------

The two split banks are single-port. If every level read them, a query with
two backtracks would make 17 split reads in 41 slots, and five lanes would ask
``5/41 * 17 = 2.07`` reads a cycle of two banks, which they cannot give. With
depths 0 to 4 in registers, the same query makes 12 bank reads (depths 5 to 8
and the pops at depth 5) and five lanes ask 1.46 a cycle, 73 % of the two
banks. The registers cost 620 flip-flops, and the bank-conflict run checks
what the retries leave.

Reorder buffer
--------------

A slot is held from entry until the normal-equation unit takes the result.
At the sustained rate a lane shares its slots among six contexts, so a query
of 48 slots stays about ``6 * 48 = 288`` cycles. By Little's law the mean
number of live queries is ``LANES/48 * 288 = 6 * LANES``, which is every
context (30 at five lanes). The buffer must also hold finished results that
wait behind an older, slower query, and the TLAST markers. With 32 slots only
two would be left at five lanes, and a 10 % drop rate (when dropped points
still took slots) needed 33 by itself. With 64 slots, 34 results can wait
behind the oldest query at five lanes.

Those slots fill at the rate at which the lanes finish queries, which is
faster than the sustained 9.6 cycles a query whenever the queries behind the
oldest are short, so the bound counts from the cycle the query becomes
oldest. In the bank-conflict run a crown query of 164 lane slots opens the
first scan and is oldest from its entry. At five lanes the 64 slots are full
292 cycles later, and the normal-equation unit then waits 303 cycles until
that query retires, 595 cycles after it entered (342 and 233 cycles at four
lanes). The sums stay exact and only the rate suffers. In the workload run
the buffer fills behind an unfinished oldest query once at four lanes (75
cycles, with the normal-equation unit idle for 61 of them) and never at five
(``make rate-probe PROBE_TEST=workload``).

Other rates
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Rate
   * - normal-equation unit
     - One correspondence every ``48/LANES`` cycles at most (9.6 at five
       lanes). The unit is built for one every 9 cycles.
   * - intake and transform
     - One point every three cycles, kept or dropped. Five lanes with 10 %
       of the points dropped need one every 8.6 cycles.
   * - reorder-buffer surfel reads
     - One for each match, about one every 10 cycles. Each takes three
       cycles from the request to the result register.
   * - map load
     - 128 split beats at one every four cycles and 4,096 surfel beats at
       one a cycle, at least 4,608 cycles (3.3 µs).
   * - sum packet
     - 28 cycles with ``sum_tready`` high.
   * - ring load
     - 117 bytes at 100 MHz (1.17 µs) and the copy at the next boundary.

As an example, a scan of 10,000 kept points at four lanes takes at most
120,000 cycles, about 85 µs.


Size
====

The unit figures below come from synthesis of commit 36c32d7 at
``LANES = 4`` with every module kept whole (``make synth-units``), which
counts each unit on its own. Kept modules cannot share logic or drop unread
outputs across their boundaries, so the units add up to 78,963 standard
cells, against 73,328 in the flat synthesis of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Unit
     - Plan estimate
     - Synthesis of 36c32d7, units kept
   * - four search lanes
     - 20,000
     - 18,172
   * - context file
     - 9,000
     - 9,884
   * - bank crossbar and arbiters
     - 5,000
     - 5,527
   * - normal-equation unit
     - 10,000
     - 15,716, of which the three accumulator lanes take 10,251
   * - transform and intake
     - 5,000
     - 5,213 (transform 4,179, intake 405, slot allocator 626)
   * - reorder buffer and retire
     - 9,000
     - 10,651 (reorder buffer 10,077, retire unit 574)
   * - ring, configuration copy and status
     - 7,500
     - 6,454 (ring 4,609, core configuration 1,759, status sender 86)
   * - sums, map loader, top-level splits, scheduler
     - 6,500
     - 7,199 (sum output 4,129, map loader 2,914, scheduler 156)
   * - boundary control, reset synchronizers and glue
     - 
     - 147
   * - total
     - about 72,000
     - 78,963

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Whole block at ``LANES = 4``
     - Plan
     - Commit 36c32d7
   * - standard cells, flat synthesis
     - about 72,000
     - 73,328
   * - flip-flops
     - about 17,000
     - 22,390
   * - clock gates
     - 
     - 165
   * - standard cells after placement, without taps
     - about 84,000
     - 80,331
   * - tap cells
     - 
     - 4,488

The placed count stays below the specification's 85,000 because two parts of
the planned design were changed after the first synthesis. The plan's transform
took a point every cycle. At commit dffe092 it cost 12,328 cells by the same
kept-unit synthesis, and at one point every three cycles it costs 4,179. The
reorder buffer loaded its 64 slots of 74 bits through a multiplexer on every
flip-flop. With one clock gate a slot it takes 10,077 cells instead of
14,605. We add no logic to make up the difference.

The first synthesis also sets ``LANES``. Flat synthesis and placement of
commit 36c32d7 at ``LANES = 5`` give 81,572 and 89,230 standard cells, so a
fifth lane with its six context entries and its share of the crossbar adds
8,244 synthesized and 8,899 placed cells (a lane alone is about 4,550, and six
entries about 2,470). Counted as placed instances with the taps, four lanes
come to 84,819 and five to 93,790, and four lanes come nearest 85,000.
Counted without taps, four lanes fall 4,669 short and five lanes 4,230 over.
We keep ``LANES = 4``. The workload run measures 36.07 lane cycles a query
there against the specification's 48, and placement leaves 28.8 ps of slack
at four lanes against 13.5 ps at five. The bench has not been run at five
lanes.

The context file's area and its worst port slack are reported on the final
layout of each released level by ``make context-file``. The flat layout keeps
the file's names on its storage alone (flip-flops and clock gates), so the
placed area is the storage's; the logic of the read, write, entry and retire
ports is merged into the logic around it, and its area comes from the
synthesis that keeps every module, before scan. The whole file's placed area
is therefore not measured (open items). Slack is at SS on extracted wires,
from the release runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Context file figure
     - Part (run 21)
     - Grade (run 22)
     - Derivative (run 26)
   * - storage alone, placed: cells and area
     - 3,024, 1,099.8 µm\ :sup:`2`
     - 3,024, 1,099.8 µm\ :sup:`2`
     - 3,780, 1,374.7 µm\ :sup:`2`
   * - box the storage is placed in
     - 161.7 x 147.2 µm
     - 161.2 x 146.3 µm
     - 134.8 x 148.0 µm
   * - whole file, kept-module synthesis (run 27 and run 29): cells and area
     - 9,693, 1,430.1 µm\ :sup:`2`
     - the part's (same netlist)
     - 12,339, 1,787.8 µm\ :sup:`2`
   * - of it flip-flops, clock gates, port logic (µm\ :sup:`2`)
     - 874.8, 6.3, 549.0
     - the part's
     - 1,093.5, 7.9, 686.4
   * - whole file, placed
     - not measured
     - not measured
     - not measured
   * - worst read-port slack at SS
     - +25.15 ps
     - +25.22 ps
     - +25.20 ps
   * - worst write, entry, retire port slack at SS
     - +24.99, +35.01, +26.03 ps
     - +25.05, +36.91, +25.12 ps
     - +25.07, +25.36, +25.55 ps

The kept-module synthesis maps non-scan flip-flops (0.29 µm\ :sup:`2`), where
the layout holds scan flip-flops (0.36 µm\ :sup:`2`), so its storage is
smaller than the placed storage; the two figures are not added.


Floorplan
=========

Core size
---------

At about 17,000 scan flip-flops of 0.36 µm\ :sup:`2` (SDFHx1) and 55,000
other cells of about 0.09 µm\ :sup:`2`, the standard cells take about 11,150
µm\ :sup:`2`. The macros take ``16 x 16.72 x 84 + 2 x 8.36 x 42`` = 23,174
µm\ :sup:`2`. At 62 % starting utilization (cell and macro area over core
area) the core needs 55,360 µm\ :sup:`2`, which at 3:2 is 711 rows of 0.27 µm.

The row count must leave 4 when divided by 8. Eight rows are 2.16 µm,
exactly 45 M4 tracks, and the core starts 2.16 µm above the die's south edge,
so such a core is a whole number of M4 tracks plus half a track tall, and the
M4 pins of the turned north macros, flush with the north edge, then land on
M4 tracks. The outline that the chip's top level sees is the die, so the die
is 3:2 and the core is sized inside it:

1. The die adds 38 sites (2.052 µm) on the west and east sides and eight rows
   (2.16 µm) on the south side for the pins. For a die of width ``W`` and
   height ``W / 1.5`` that holds the core with about that margin on the north
   side too, the core's height ``h`` solves
   ``(1.5 (h + 4.32) - 4.104) h = A / 0.62``, where ``A`` is the cell and
   macro area.
2. The row count is the legal one nearest ``h / 0.27``.
3. The core width is ``A / 0.62`` over the core height, rounded down to whole
   sites, so the utilization is never under 62 %.
4. The die width is the core width plus the two side margins, and the die
   height is two thirds of it. The north margin is what is left, and
   ``flow/floorplan.tcl`` stops if it falls outside 1.5 to 3 µm.

For commit 36c32d7 the cells take 12,616 µm\ :sup:`2` with the flip-flops
counted at their scan size, so ``A`` is 35,790 µm\ :sup:`2` and the core
needs 57,726 µm\ :sup:`2`. The height comes to 195.38 µm (723.6 rows), the
nearest legal count is 724 rows (195.48 µm), and the width is 5,468 sites
(295.272 µm). That gives a core of 57,720 µm\ :sup:`2` at 62.0 % starting
utilization, in a die of 299.376 x 199.584 µm (59,750 µm\ :sup:`2`, exactly
3:2) with a north margin of 1.944 µm.

Macro groups
------------

The 16 surfel macros stand upright (84 µm tall) in four corner groups of
four, with the spine of logic between the west and east groups. A group is
four macros side by side with 6.048 µm routing channels between them (112
sites), so it is ``4 x 16.72 + 3 x 6.048`` = 85.02 µm wide. Two groups and
the spine fill the width, which leaves a spine of ``295.27 - 2 x 85.02`` =
125.22 µm. North groups sit flush with the north core edge and south groups
with the south edge, which leaves a band of ``195.48 - 2 x 84`` = 27.48 µm
between them on each side.

Every macro has a keep-out of 3 µm on its sides and 2 µm at its ends. The
side keep-outs cover the channels, which therefore get no rows, because rows
that short would get no taps. They also give each pin edge room for its
input buffers.

A macro's pins all lie on one long edge, and in its own orientation the
clock, address, write-enable and chip-enable pins sit at the top of that
edge. Every pin edge faces the spine, and every clock and address end faces
the middle band, which gives one orientation a group.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Group
     - Orientation
     - Banks, west to east
   * - north-west
     - R180
     - 0 to 3
   * - south-west
     - MY
     - 4 to 7
   * - north-east
     - MX
     - 8 to 11
   * - south-east
     - R0
     - 12 to 15

A bucket's eight banks therefore sit in one half of the die, west for even
buckets and east for odd ones, and a lane's burst stays on one side of the
spine. The two split macros (8.36 x 42 µm) sit on the spine's centre line
with their pin edges facing each other across the crossbar, the west one
mirrored (MY) and the east one in R0. Each is centred under the M9 strap
pair nearest the middle on its side.

::

     north edge: map pins over the spine
     +----------------+----------------------+----------------+
     | NW group  R180 |  map loader          | NE group  MX   |  84 µm
     |  banks 0-3     |                      |  banks 8-11    |
     +----------------+  lanes and context   +----------------+
     | west band      |  slices, crossbar,   | east band      |  27.5 µm
     | pt_, sum_ pins |  split macros        |                |
     +----------------+                      +----------------+
     | SW group  MY   |                      | SE group  R0   |  84 µm
     |  banks 4-7     |  ring, resets, clock |  banks 12-15   |
     +----------------+----------------------+----------------+
         85.02 µm            125.22 µm           85.02 µm
     south edge: clock, reset, ring and scan pins

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - spine, full height
     - Lanes with their context slices beside them, the crossbar and the
       split macros at the centre.
   * - north end of the spine
     - Map loader and the map port registers, under the map pins.
   * - west band and the west side of the spine's middle
     - Point and sum port registers, intake, transform, normal-equation unit
       and sum output.
   * - south end of the spine
     - Configuration ring, core configuration, reset synchronizers, clock
       entry.

After the keep-outs, the rows left for cells are about 22,040
µm\ :sup:`2` in the spine and 2,000 µm\ :sup:`2` in each band, 26,040
µm\ :sup:`2` in all (counted from the rows of the floorplan of commit
36c32d7), so the cells fill them to about 48 %. The west band
alone is too small for the normal-equation unit, which is why that unit
spills into the spine beside it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Count
   * - west, in the west band
     - ``pt_tdata[63:0]``, ``pt_tvalid``, ``pt_tlast``, ``pt_tready``,
       ``sum_tdata[63:0]``, ``sum_tvalid``, ``sum_tlast``, ``sum_tready``
     - 134
   * - north, over the spine
     - ``map_tdata[127:0]``, ``map_tvalid``, ``map_tlast``, ``map_tready``
     - 131
   * - south, under the spine
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``,
       ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_out[7:0]``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 56
   * - east
     - none
     - 0

The west pins must fit the band, because the macro groups reach the west
core edge above and below it. Kept 2 µm clear of the macro rows at each end,
the band offers 23.5 µm, and the 134 pins on M4 at three tracks (0.144 µm)
need 19.3 µm. The north and south pins are on M5 within the spine's width,
where they have ample room.

Since release 1.0 the pins stay where that release put them, because the
top level's floorplan holds them there. ``flow/pin_places.tcl`` places every
signal pin at release 1.0's place, and both speed grades use it.

Routing over the macros
-----------------------

Above a macro's M1 to M4 obstruction, M6 is the only horizontal signal layer,
and an 84 µm macro has ``84 / 0.064`` = 1,312 M6 tracks over it. The three
outer macros of a group send about 800 signals (128 read data, 128 write data
and 11 control each) over the inner macro to the spine. The write data is
the same for every bank, so the real count can fall to about 540 if those
nets share trunks, but we budget for 800.

The supply via stacks down to the macro's M4 stripes also take M6 tracks.
Each macro has 110 VDD and 111 VSS stripes, and a stack blocks two or three
M6 tracks. Stacks at every stripe would block 442 to 663 tracks (both rails
under their straps), leaving 649 to 870, which is not enough. The stacks
therefore join every fourth stripe pair only, 56 stacks a macro, which block
112 to 168 tracks and leave 1,144 to 1,200 for the 800 nets, about 70 %. We
judge the arrangement at the first global route, with the via columns counted
in the congestion map. The fallback is two columns of eight macros turned
R90, each pin edge over a horizontal channel that runs straight into the
spine.

Power grid
----------

The grid has M1 and M2 followpin rails, M8 horizontal and M9 vertical straps
over the whole core, and stacked vias down to the rails and to the macros' M4
supply stripes at the M9 straps. No strap runs on M3 to M7, which stay for
signals. The block's supply pins are its M9 straps. The M9 straps run in
VDD and VSS pairs, one pair over the centre of every macro column, at the
macro pitch stretched to span the core, so every surfel macro and both split
macros have both supplies straight above them. A second pair stands halfway
between each two, so no row is more than about 6 µm of rail from a stack.
Over the surfel groups these pairs stand on the channels between macros,
which have no rows, and feed only the middle bands. Static IR drop is held to the
specification's 2 % per rail with each 256x128 macro at 1.2 mW and each
256x32 macro at 0.4 mW.

The rails set the drop. An M1 and an M2 rail of 18 nm in parallel have about
28 Ω/µm, and at about 120 mW, nearly all of it in the spine and the bands, a
rail carries roughly 3 µA/µm.
With a pair only every 23.3 µm, the rows beside a split macro, whose own pair
stands over the macro, are fed from one side over about 16 µm, and the first
whole sign-off run read 20.8 mV on VDD (2.97 %) and 17.9 mV on VSS there
against 14 mV. Halving the rail run over the spine cuts the rail's share of
the drop to about a quarter. With added pairs over the spine alone, a clock
buffer in the west middle band still read 15.5 mV, so the middle bands get
them too.

That left the row ends beside the split macros. Each split macro's own pair
stands over the macro, so on each side of it the nearest stack of one net is
4.9 µm (VDD) or 6.5 µm (VSS) from the rows' end, and those rails are fed
from one side only. In release 1.0 two clock leaf buffers at such an end,
east of the east split macro, read 12.35 mV (1.76 %), 10 mV of it along
5 µm of rail. Each of the four row ends now gets a narrow strap of its far
net over its last sites, with stacks down to the rails, over the rows that
the keep-out cuts. These straps are at most 0.48 µm wide and 1.1 µm from
the next strap, because the grid generator drops an added strap that is
wider or closer.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 709 ps in ``func``, 10 ns in ``shift``
     - Every core flip-flop and all 18 SRAM clock pins.
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - The ring segment, shadow, status copy and the ring sides of both
       handshakes, all at the south end of the spine.

``clk`` enters at the south edge under the spine and runs north along the
spine's centre line as a trunk. Taps at the band height feed the four macro
groups, whose clock pins all face the band, and branches feed the lane rows
on both sides of the trunk. The farthest sinks are the outer macros' clock
pins, about 97 + 60 + 68 = 225 µm of route from the clock pin (a west
macro's pin edge is its east edge), and the north corners of the spine,
about 250 µm.

Insertion delay must stay at or below 380 ps at SS to every flip-flop and
SRAM clock pin, on both clocks, so that it matches the trees of the
preprocessor and the fabric. The port budgets below assume that match. The
ring clock's tree is short because its logic sits near its pin.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en``
on the test enable, and each sits beside its loads. There are
``22 x LANES + 144`` of them, 232 at four lanes, as synthesis counts them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Unit
     - Gates
     - Register groups
   * - context file
     - 6 a lane
     - One an entry.
   * - search lane
     - 16 a lane
     - The operand registers after CTX, and after REQ, MEM, EXE, SUM and
       ADD split into a step's fields and a read's fields, the burst-only
       y and z registers, the running best and the held burst result (see
       Search lane).
   * - reorder buffer
     - 66
     - One a slot, the head register and the result register.
   * - bank crossbar
     - 1
     - The reorder buffer's read word.
   * - normal-equation unit
     - 43
     - Nine operand groups (the correspondence, the residual, the weight
       with lever arm ``x``, the first cross product, the normal copy, lever
       arms ``y`` and ``z``, and the two Jacobian banks), the seven weighted
       terms, and each of the 27 sums.
   * - sum output
     - 3
     - The snapshot, the status word and the output register.
   * - core configuration
     - 3
     - Pose and box, gate, weights and tag.
   * - configuration ring
     - 1
     - The shadow, on ``ring_clk``.


Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each passes a two-flop
synchronizer in its own domain and reaches the logic as a synchronous reset,
because ASAP7's scan flip-flops have no asynchronous reset, so the clocks
must run while a reset is held.

In the core, the synchronizer's output goes only to the stream ports and to
one register. It is high from the second rising edge of ``clk`` after
``rst_n`` falls, and from that cycle it masks ``pt_tready``, ``map_tready``,
``sum_tvalid`` and ``sum_tlast`` through one gate each. The register copies
it one edge later, and that copy is the reset of every other core
flip-flop. The reset tree thus sits on no port path, and it is a
single-cycle path from its register to every flop it clears, buffered like
any other net. On release the mask lifts
at the second edge and the core leaves reset at the third. The ports stay
low meanwhile, because the registers behind them were cleared and rise only
once the core runs (``map_tready`` at the fourth edge).

The ring has one reset, straight from its synchronizer. It clears the
segment, so ``ring_out``, which is segment byte 116, reads 0 from the third
``ring_clk`` edge after ``ring_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - All core state clears. In-flight queries and an unsent packet are
       lost, the map and the core's configuration become invalid and the scan
       number restarts. After release the core holds its handshake outputs
       low for 64 cycles, then reports "not configured", and the ring offers
       its valid shadow again without help from the CPU.
   * - ``ring_rst_n``
     - The segment, shadow valid, refused flag, status copy and the ring
       sides of both handshakes clear. The shadow's contents stay, so a copy
       that the core has already started reads a complete configuration. The
       core keeps its configuration and keeps running.

``interface.rst`` gives each reset's effect at the ports and the first access
after it.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 25 25 38

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 709 ps
     - 10 ns
     - low
   * - ``shift``
     - 10 ns
     - 10 ns
     - high

Every flip-flop is a scan flip-flop. There are 16 chains, balanced within
each clock and stitched in placement order. Chains 0 to 13 are on ``clk``
and chains 14 and 15 on ``ring_clk``. No chain crosses a clock or ends on a
synchronizer's first stage. Synthesis of commit 36c32d7 gives 20,557 core
flip-flops and 1,833 ring flip-flops, and its placement stitches core chains
of 1,468 and 1,469 flip-flops and ring chains of 916 and 917, so a full load
takes about 14.7 µs at 100 MHz. Each ``scan_out`` leaves through an AND gate
with ``scan_en``, added at placement, so it stays low in ``func``. In the RTL
``scan_out`` is tied to 0.


Spare cells
===========

From release 1.2 the block carries spare cells, so that a late change to
control or status logic can be made on the metal and via masks alone. A
spare is an ordinary library cell that is placed, powered and tied but does
nothing. A metal-only patch moves its inputs from the tie onto existing nets,
joins its output to the pins it must drive, and reroutes only those nets.

Mix
---

The spares sit in islands of 24 cells, each enough for a change of the size
we expect: a new status bit or flag with its set and clear terms, a counter
bit, or a handshake term fixed. Release 1.3's clamp flag took two flops and
twelve gates, eight or nine of them (by grade) from the island beside the
lanes' saturation selects.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Per island
     - Purpose
   * - ``SDFHx1``
     - 2
     - A new register, of the design's own style: mux-D scan flop with the
       reset in the logic, as every other flop.
   * - ``INVx2``
     - 2
     - Polarity, since every flop gives only ``QN``.
   * - ``BUFx4f``
     - 1
     - Drive for a rerouted net that leaves its island.
   * - ``BUFx2``
     - 1
     - Delay for a short path that misses hold at FF.
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - Enables, set and clear terms.
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - The same where the polarity must stay.
   * - ``NAND3xp33``, ``NOR3xp33``
     - 1 each
     - A term of three conditions, such as a state decode.
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``,
       ``AO21x1``, ``OA21x2``
     - 1 each
     - A register's next state in one gate: hold-or-set with a clear, or a
       two-way select, which the library has no multiplexer for.
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - Compares and parity.
   * - ``TIELOx1``
     - 2
     - Every input of the island, one for the flops and one for the gates.

All spares are RVT. An SLVT spare would leak for the life of the part and
count against the SLVT share, and a patch that needs speed gets it from a
spare buffer or from its routing.

Amount
------

There are 49 islands, 1,176 cells and 120.0 µm² in all, 0.91 % of the
standard-cell area at placement. The usual start is about 1 %. We stay at
that because the block's logic is datapath for the most part (the lanes,
the multipliers and the reorder storage), which a change in metal cannot
touch anyway, and because 49 islands already put every unit within a short
wire of two islands, 40 gates and four flops. Utilization at placement goes from 63.09 %
to 63.30 %, against the 62 % that sized the core before the tree and repair.
The outline, the pins and the LEF abstract stay as in release 1.1.

Places
------

Thirty-nine islands stand on a grid of 27 µm over the rows, wherever a box
of 5 x 1.2 µm round the island's point lies 1 µm inside the core and 2 µm
clear of every macro. On the placed 1.41 GHz part of release 1.2 (design
review P4), 99.4 % of the logic cells
then have an island within 27 µm of Manhattan wire (5.0 fF and 1.25 kΩ on M2
by the platform's figures) and all within 33 µm; the farthest sit in the band
above the top grid row. Ten more islands stand at the
middle of the registers of the units most likely to change: the sum output
and status beat, the normal-equation unit's control, the status sender, the
search core's scheduler and retire unit, the reorder buffer, the map loader,
the point intake, the boundary control and the configuration ring. A unit's
island stands at the middle of all its registers, so the sum output's lies
at its snapshot rather than at the output register and the status beat. The
narrow channels between the surfel macros hold no island. They carry only
memory interface logic, whose change would need new macros anyway.

The islands are placed by their own flow stage after global placement,
repair and legalization, and before the clock tree. Every other cell is
locked while the legalizer settles the spares into free sites, so the
design's placement is that of release 1.1 with the spares added (at most
about 6 µm from their island's point).

Ties, names and repair
----------------------

Every input of a spare, the flop's clock, data, scan data and scan enable
included, is tied low by one of its island's two tie cells, and every output
is left open. Cells are named ``spare_NN_FUNCTION_K`` (island, function,
number), and the ties ``spare_NN_tie_flop`` and ``spare_NN_tie_gate`` with
nets ``spare_NN_low_flop`` and ``spare_NN_low_gate``. The gates, the ties and
the tie nets are marked dont_touch, so that repair neither sizes, buffers
nor removes them. The flops are not: a dont_touch flop stops the clock tree
builder, and repair leaves them alone anyway, since with a tied clock they
time nothing.

Spare flops and the clock tree
------------------------------

A spare flop's clock pin is tied low. It adds no load to the tree and burns
no clock power, and the project's clock polarity check lists it apart as an
unused spare. A patch that uses the flop moves its clock pin onto a leaf net
of the clock it needs, normally the net that clocks the registers it works
with, so that it needs no new clock buffer. The used flop must then see its
clock within 380 ps at SS, and the leaf's other sinks must keep their
timing.

The spare flops are not in the scan chains, which are stitched in placement
before the spares exist. A used spare flop is therefore not scannable, and
its faults are not covered by the scan patterns. A patch lists the flops it
uses and the coverage this costs.

Metal-only changes
------------------

A change after release is made as an ECO on the frozen design (``eco/``).
Its RTL and test change is a patch that make applies to a copy of the
sources, which synthesis reads for the netlist that the sign-off compares the
layout against. The layout change is a short script in the patch language of
``flow/patch.tcl``. It names the nets of the frozen layout to tap, by a pin of
a gate that synthesis named (the layout keeps those names, and both grades
have them), the clocks by a register they clock, and the spare function for
each new gate and flop. The patch stage takes, for each gate, the free spare
of its function nearest to its logic or to an instance that the script names,
moves its inputs from the tie onto the tapped or new nets and moves the
changed register inputs onto the new logic. A used flop's clock pin joins the
leaf net that clocks the nearest register of its clock.

Only the changed nets are routed. The router redraws neighbours and clock
trunks when it is given a routed database, so the routing stage makes every
other net a special net whose wires become special wires, routes the changed
nets round them and splices their wiring alone into the patched layout. No
cell is added, removed, moved or resized, the fill stays, and the sign-off's
frozen table checks the base layers, the pins and the outline against the
frozen layout, which make rebuilds and checks file for file against the
frozen release's manifest.

The patch's timing is judged before and after, at SS and FF with one corner
loaded: the worst path into each register input that it drives, through each
tapped net, and into and out of the other sinks of each clock leaf that a
used flop joins. Release 1.3 showed what limits a patch. A tap on a weak gate
or a gate far from its load costs slack, so the script puts the flag's gates
at the lanes' selects, which are strong and already long, puts the bit 56
gate and a spare buffer where the old sign term's inverter stands, and drives
the one long tap from a small inverter through a spare buffer. On the first
trial without those placements the grade missed by 77 ps on ``sum_tdata[56]``
(design review P1). The release 1.3 record gives the patch's slack in both
grades.


Power
=====

Where it goes
-------------

Sign-off runs the testbench's sustained workload (``+test=workload``, 35,700
cycles at 709 ps) on the final netlist and reports the power of every
instance. In release 1.3 (run 15) the part drew 122.3 mW, of which the 18
SRAM views took 91.0 mW and the standard cells 31.3 mW. The grade drew
127.7 mW at 666 ps, 95.4 mW in the SRAMs and 32.2 mW in the standard cells.

.. list-table:: Standard cells in release 1.3, 1.41 GHz part (run 15)
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - mW
     - What it is
   * - registers
     - 14.3
     - 22,500 flip-flops. 12.6 mW of it in the 10,700 that their clock reaches
       in every cycle, at 1.1 to 2.6 µW each. A flop behind a closed gate
       costs 0.02 to 0.18 µW.
   * - clock tree
     - 9.3
     - 2,561 SLVT buffers and 165 gates.
   * - logic
     - 7.7
     - Combinational cells, most of it behind the ungated pipeline registers.
   * - leakage (in the above)
     - 0.23
     - 0.21 mW of it in SLVT cells, 0.09 mW in the clock tree. The SRAM
       views leak another 2.32 mW (128.9 µW each), whatever the design does.

By unit the lanes take 8.8 mW (6.0 mW in registers), the normal-equation
unit 6.5 mW (3.4 mW), the map loader 1.7 mW and the pose transform 1.4 mW.
The run record of release 1.3's power gives the full tables for both grades.

Three things waste most of it. Registers with a load enable are built as a
flop with a hold multiplexer, so they take the clock in every cycle while
they load seldom: the 620 flops of the top split values load once a map
(1.0 mW), and the map loader's beat register only while the map streams in.
Pipeline stages load in every cycle whether their stage is valid or not, so
their flops take the clock and the multipliers and squarers behind them
compute a result that nobody reads. And 13,800 SLVT and 11,000 LVT logic
cells sit on paths that have slack to spare.

Measures
--------

Expected savings are computed before layout, from release 1.3's power per
instance and the duty of each enable counted on the workload run, as
``flops x (power per flop - 0.15 µW) x (1 - duty)``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Measure
     - Reason (release 1.3, part)
     - Expected saving
   * - Clock gates on the search lanes' stages, split by how often their
       fields change (Search lane)
     - 4,096 lane flops at 5.0 mW behind gates that opened on 59 % of cycles
       or not at all
     - 2.2 mW after the 40 new gates' own power
   * - Clock gates on the top split values, the map beat register, the
       normal-equation unit's multiplier stages and lane operands, the
       transform stages, the intake buffer, the allocator and the retire
       register
     - 2,631 flops at 5.2 mW, with duties from 0.04 % (top splits) to 71 %
       (the normal-equation unit, which takes a correspondence every nine
       cycles)
     - 2.6 mW
   * - Operand isolation
     - The lanes' y and z squarers and the multipliers compute on every cycle
     - Comes with the gates above, since a held stage register holds the
       logic behind it still; not counted in the figures above
   * - Leakage recovery after routing (``flow/recover.tcl``)
     - 24,400 SLVT and LVT data cells, 0.11 mW of leakage in logic
     - 0.07 mW of leakage and a little internal power; on release 1.3's
       routed part it moved 20,300 cells and took the logic's leakage from
       103 to 29 µW at TT
   * - Spare flops unclocked
     - 98 spare flops
     - Already so since release 1.2 (Spare cells)

That is about 4.9 mW, or 15 % of the part's 31.3 mW, against the 10 % that
release 1.4 must reach. The grade's figures scale with its clock.

Three measures were weighed and not taken in release 1.4. The SRAM views
charge 1.345 pJ on every clock edge whatever ``ce_in`` says, so an enable on
idle cycles saves nothing that the views count, and gating the macros' clocks
would put a gate into the clock path of all 18 macros, whose insertion and
hold budgets are the tightest in the block. The clock tree kept its SLVT
buffers, because RVT buffers took the latest register to 420 ps against the
380 ps cap. Release 1.5 takes the tree to LVT (Clock tree threshold voltage).
Gates for the reorder buffer's flags, the crossbar's arbiters and the map
write register were left out, because their enables come from the grant and
ready paths, which are the critical ones.

Release 1.4's goal asked for the whole block's leakage at 40 % under release
1.3's (1.529 mW for the part, 1.517 mW for the grade). That cannot be met.
The SRAM views' 2.32 mW is 91 % of release 1.3's 2.55 mW, so even standard
cells that leaked nothing would leave 2.32 mW, 9 % under release 1.3. What
the goal meant was the standard cells' leakage, and from release 1.5 on it
is stated on them: ``standard_cell_leakage_mw``, the sign-off's leakage less
the SRAM views' 2.3202 mW, at most 60 % of release 1.3's, which is 0.137 mW
for the part (from 0.229 mW) and 0.125 mW for the grade (from 0.209 mW).
Release 1.4 was signed off against the old goal and its record stays as it
was run.

Each gate goes through the ``clock_gate`` wrapper with ``scan_en`` on its test
enable, so scan shift clocks every flop, and a gate whose registers have a
synchronous reset has the reset in its enable. A register whose gate opens on
a wider condition than its load (the transform's x coordinate, which the gate
takes without the stall term, or a lane's candidate registers) keeps its own load
condition behind the gate, so the early edge loads nothing wrong. A register
whose gate opens exactly when it loads takes every edge that the gate passes.
There the load condition would be a second copy of the enable, whose hold arm
no input can reach: the gate's enable is the same wire (the top split values,
the intake buffer, a lane's burst result), a flop with the same input and reset
(the map beat register's copy of ``ready``, the retire register's flop of the
choice), or equal on every cycle that the gate passes (the transform's y and z
coordinates, since only row 0 can meet a stall).
Enables come from flops or from two or three levels of logic, because a gate
sees the clock up to four tree levels before its flops.

Clock tree threshold voltage
----------------------------

Release 1.4 left 0.160 mW of standard-cell leakage in the part and
0.183 mW in the grade, against goals of 0.137 mW and 0.125 mW. Two thirds of
it is the clock tree. Its 2,493 buffers and 232 gates were all SLVT, and an
SLVT buffer leaks about ten times its LVT twin at TT (a ``BUFx12f`` 71 nW
against 7.2 nW), while the logic had already gone to RVT and LVT wherever its
slack allowed.

The figures below come from the release 1.4 part as rebuilt from commit
c3de7fe, whose layout equals release run 19's (89,281 cells). Leakage is the
Liberty views' at TT, the sign-off's power corner, for each instance of the
clock network, traced from the two clock ports through buffers and gates by
``scripts/clock_vt_plan.py``. The sign-off's own reading of the same cells
was 109.7 µW, 13 % under the Liberty sum, because it weighs the states by
their probabilities.

.. list-table:: Clock network of release 1.4, part, by level (TT leakage)
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - Level
     - Cells (clk, SLVT)
     - Leakage µW
     - Gates
     - ``ring_clk``
     - Leakage µW
   * - 1 to 3
     - 7 buffers
     - 0.85
     -
     - 7 buffers, 1 gate
     - 0.84
   * - 4 to 6
     - 85 buffers
     - 8.75
     - 191
     - 80 buffers
     - 5.00
   * - 7
     - 278 buffers
     - 27.70
     - 37
     - 30 buffers
     - 1.43
   * - 8
     - 1,176 buffers
     - 46.78
     - 3
     -
     -
   * - 9 and 10
     - 830 buffers
     - 27.00
     -
     -
     -

The gates leak 7.3 µW in all, and the leaves and the two levels above them
carry 80 % of the tree's leakage.

Each choice of flavours was timed on that routed and extracted layout by
swapping the cells in place (``scripts/clock_vt_budget.tcl``, one corner a
session). The builder sizes a tree of another flavour again, so these are
estimates of the swap alone, before any repair.

.. list-table:: Choices for the clock network, on release 1.4's part layout
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Choice
     - Leakage µW (TT)
     - Latest pin at SS
     - Spread at SS
     - Setup at a gate's enable
     - Hold at FF
   * - SLVT (release 1.4)
     - 125.6
     - 299.5 ps
     - 43.5 ps
     - +25.1 ps
     - +7.6 ps
   * - All LVT
     - 12.4
     - 353.8 ps
     - 52.0 ps
     - -18.2 ps
     - +7.4 ps
   * - LVT, gates SLVT
     - 19.0
     - 354.4 ps
     - 59.8 ps
     - -7.3 ps
     - +7.4 ps
   * - LVT, gates and levels 1 to 3 SLVT
     - 20.5
     - 335.6 ps
     - 59.8 ps
     - -5.5 ps
     - +7.4 ps
   * - All RVT
     - 1.3
     - 453.3 ps
     - 67.2 ps
     - -103.6 ps
     -
   * - LVT in the buffers that drive registers
     - 66.7
     -
     -
     -
     -

The 380 ps cap holds at SS to every flop and SRAM clock pin. The sign-off's
extraction read a surfel read path 13.8 ps (2 %) slower than the flow's, and
the tree's wires lie on the same layers, so we keep 20 ps of the cap for it.
The flow's own insertion check fails above the specification's 380 ps, and
a tree that reads more than 360 ps there is not taken. An LVT tree fits
that with 6 ps to spare even as a plain swap, and the builder, balancing
with the LVT delays, does better. LVT in only the buffers that drive
registers would save too little, and RVT misses the cap by 73 ps.

The clock gates stay SLVT. A gate sits three to five levels above its
registers, so the registers that launch its enable take the slower leaves
while the gate itself does not, and every level of LVT below the gate comes
off the enable's budget. The worst gate (the reorder buffer's read word in
the crossbar, 138 ps into the tree) fell from +25.1 to -7.3 ps in the plain
swap, and with LVT gates as well to -18.2 ps. The trunk's first levels
stay SLVT too, since they are common to most branches, so their speed costs
little skew, and they take about 20 ps off every pin for about 1 µW. The
SRAM clock taps stay SLVT (1.9 µW), as the tap's delay sets each macro's
arrival. The swap estimates above swap the taps with the rest of the
network, so the row with SLVT in levels 1 to 3 reads a little late and a
little low in leakage against the tree as built.

Release 1.5 therefore builds the tree from LVT buffers (``BUFx4f`` to
``BUFx24``), then swaps the first four levels to SLVT in the part and the
first five in the grade, with the gates and the taps in SLVT. Repair after the tree then sees the real delays. We expect
the network to fall from 125.6 to about 24 µW at TT, and by about 90 µW at
the sign-off's reading, which takes the part to about 0.07 mW and the grade
to about 0.09 mW of standard-cell leakage.

Trial builds from the release 1.4 placements chose the trunk's depth. With
three SLVT levels the part (build E1) closed easily, with +17.4 ps of setup
and +7.2 ps of hold at sign-off, but the grade (build G1) ended at +3.4 ps of
setup on ``map_tvalid`` to the map loader's beat counter and +3.6 ps on
``sum_tready`` to the output stage's snapshot gate. Both are port paths,
whose budgets count from the register nearest the mean clock arrival. With
LVT below the gates the mean moved later, while the snapshot gate's clock
stays at the trunk and the map loader's ungated registers sit on a short
branch. Every SLVT level below the trunk brings the mean earlier against
them.

The grade's trials also showed three faults of the flow:

* Its ECO repaired hold only where a corner failed, and left ``map_tdata``
  inputs at +1.5 ps of hold at FF. The ECO now repairs hold to 6 ps, within
  the setup margin.
* The flow read the constraints before the parasitics, so the port budgets'
  reference register was chosen on wires without parasitics. In build G2
  (four SLVT levels) it stood 6.7 ps earlier than the one that the sign-off
  chose, and a ``map_tdata`` input read +9.4 ps in the flow against -0.1 ps
  at sign-off. Every stage on the routed layout now reads the parasitics
  first, and G2's layout then read +3.4 ps.
* On routed wires the map loader's ungated registers came about 30 ps ahead
  of the mean, which the clock tree stage's estimates did not show. The ECO
  now swaps the LVT leaf buffer of an input register under the setup margin
  to its RVT twin, which has the same footprint, and keeps the swap only if
  the worst setup improves.

With these, four SLVT levels gave the part +24.9 ps of setup and +7.6 ps of
hold in its final stage (build E5) and the grade +6.1 ps at SS alone (build
G7), on the snapshot gate. Five levels in the grade (build G8, 35 more SLVT
buffers) gave +12.0 ps of setup at SS and +8.3 ps of hold at FF, each timed
with one corner loaded.

The first build of the part from the release 1.4 placement (build E1) gave:

.. list-table:: Clock tree stage and global route, part
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - LVT tree, SLVT trunk
   * - Tree cells (buffers and gates)
     - 2,725
     - 2,827
   * - Tree depth
     - 10 levels
     - 11 levels
   * - Latest pin at SS, estimated wires
     - 332.1 ps
     - 358.2 ps
   * - Skew at SS, estimated wires
     - 33.5 ps
     - 31.7 ps
   * - Setup at SS after global route
     - +10.9 ps
     - +17.8 ps
   * - Hold at FF after global route
     - +6.4 ps
     - +7.2 ps
   * - Clock network leakage (TT, Liberty)
     - 125.6 µW
     - 22.8 µW

The estimate from placed wires runs about 30 ps over the extracted figure,
which was 299.5 ps for release 1.4.

Clock power should hardly change with the flavour. The tree's power is the
charge of its wires and of the register clock pins, and an LVT buffer's
internal energy is within a few percent of its SLVT twin's. On the workload,
the sign-off's power report of the same release 1.4 layout gives the tree
7.38 mW: 0.24 mW in levels 1 to 3, 1.71 mW in levels 4 to 6, 1.46 mW in
level 7, 2.91 mW in level 8, 0.98 mW in levels 9 and 10, and 0.09 mW in the
ring clock's tree. The same report reads the tree's leakage as 107.3 µW.

The data cells are not needed for the goal, so the leakage recovery keeps its
25 ps guard and the flow's extraction was not correlated again with the
sign-off's on the surfel read path.

Supply drop at the core's edges
-------------------------------

The rows at the west and east core edges are fed from one side only, over
the 8.9 µm between the edge and the first VDD stack. In release 1.1 no two
large clock buffers shared such a rail, and the worst VDD drop was 1.20 % at
a surfel macro. The spare islands of release 1.2 changed the clock tree, and
it put a BUFx12f and a BUFx8 (58 µA together) on the rail at y = 99.63 µm,
next to the point stream's port registers. That rail end read 12.06 mV
(1.72 %), 9 mV of it from those two buffers. Placement before the spares
was identical in both releases, so the spares changed the tree and the tree
set the drop.

A strap at the edge would add a supply pin to the abstract, which must stay
release 1.1's. The clock tree stage therefore moves every tree buffer that
lands between a side edge and the nearest full-height VDD stack to 1 µm past
the stack before legalization. The register loads of such a buffer lie
within its cluster, so its wires grow by a few µm at most.


Timing budget
=============

Every input and output is registered at the boundary, and no path runs
combinationally from an input port to an output port except from ``scan_en``
to each ``scan_out``, which is constant in both modes. The stream ready and
valid outputs pass one gate after their register, which masks them in reset.
The outside budget of each interface is fixed by the specification. The
inside share is what is left of the period after the outside budget and the
21 ps setup uncertainty, measured to the clock at the port register, since
the outside tree matches ours.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 36

   * - Interface
     - Clock
     - Outside
     - Inside
     - Inside path
   * - ``pt_`` in and out
     - ``clk``
     - 320 ps
     - 368 ps
     - Pin to port register in the west band, or port register to pin.
   * - ``map_`` in and out
     - ``clk``
     - 390 ps
     - 298 ps
     - Pin to the map loader's registers under the north pins.
   * - ``sum_`` in and out
     - ``clk``
     - 355 ps
     - 333 ps
     - Sum port registers in the west band to the pins.
   * - ``ring_`` in and out
     - ``ring_clk``
     - 4 ns
     - 5.98 ns
     - Ring segment at the south end.
   * - every port in ``shift``
     - 10 ns
     - 4 ns
     - 5.98 ns
     - Scan ports and the functional ports.

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Setup
is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 10 ps of hold
uncertainty, 5 % derates, and 10 % on the typical-only SRAM views. SLVT
cells may be used on the REQ and MEM paths, within the specification's
28 % of cells.

Paths between ``clk`` and ``ring_clk`` run only through the two handshakes.
Each request and acknowledge passes a two-flop synchronizer, and the data is
held stable from request to acknowledge. Every crossing path carries a
datapath-only maximum delay of 709 ps, because the receiving side samples the
data no earlier than two edges of its own clock after the guarding request or
acknowledge arrives. ``rst_n`` and ``ring_rst_n`` are asynchronous inputs
whose only loads are the first synchronizer stages.


Speed grade fomalhaut_icp_1g5
=============================

The 1.5 GHz grade is the same block with the core clock at 666 ps
(1.5015 GHz) in ``func``. It drops into the place of the 1.41 GHz part at
the ECU's top level, so everything that the top sees stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept
     - As in the 1.41 GHz part
   * - RTL and netlist
     - The same RTL, cycle for cycle, and the same synthesized netlist.
       Both grades are synthesized under the 1.41 GHz part's constraints.
   * - Ports, pins, outline
     - Every port, pin place, the die of 299.376 x 199.584 µm and the 18
       macro places, so the LEF abstract is the same.
   * - Supply grid
     - The same grid script for both grades.
   * - Modes and scan
     - ``func`` and ``shift``, 16 chains, ``shift`` at 10 ns as released.
   * - Margins
     - 21 ps setup and 10 ps hold uncertainty, 5 % derates and 10 % on the
       SRAMs' typical views.
   * - Port budgets
     - The outside delays in picoseconds (320, 390 and 355 ps).
   * - Limits
     - Insertion delay at most 380 ps at SS, SLVT at most 28 % of cells,
       static drop at most 2 % a rail.

What differs is the core period, and with it the inside share of each
port budget, the crossing bounds of one core period, the build and its
figures.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - 1.41 GHz inside
     - 1.5 GHz inside
     - After the outside delay
   * - ``pt_`` in and out
     - 368 ps
     - 325 ps
     - 346 ps
   * - ``map_`` in and out
     - 298 ps
     - 255 ps
     - 276 ps
   * - ``sum_`` in and out
     - 333 ps
     - 290 ps
     - 311 ps

The inside share again takes off the 21 ps setup uncertainty. The
crossing bounds of ``func`` become 666 ps, because the receiving side
still samples two of its own edges after the guarding request.

The grade is built with ``make GRADE=1g5`` into ``build/1g5`` from the
same scripts. Its functional constraints (``constraints/func_1g5.sdc``) set
the period and read the 1.41 GHz part's file, so no budget or exception is
written twice. The released layout, timed at 666 ps, misses by 17.6 ps at
SS with the flow's extraction (59 endpoints). The misses fall into the
normal-equation unit's partial products, the transform's row sums,
``map_tlast`` to the map loader's port count, and two search lanes' square
sums. Closure at 666 ps is the layout's work, with no change to the RTL or
the constraints. The ports were the last to close: their buffers are SLVT,
which gives back about 8 ps of each budget, and the timing ECO judges each
corner alone, as the sign-off does, and removes hold buffers that a short
setup path does not need. No useful skew was needed. The grade's whole
sign-off passed with +11.8 ps of setup at SS and +6.5 ps of hold at FF
(run 8).


Five-lane derivative fomalhaut_icp_l5
=====================================

The derivative is the same block with five search lanes, for ECUs with
denser lidars. Its sustained rate is at least 5/48 queries a cycle (147
million a second at 1.41 GHz, against 118 million for the four-lane part).
It is a block of its own, with its own outline and LEF abstract, while the
part and its 1.5 GHz grade stay as released. The derivative keeps the part's
clocks, modes, port budgets, pin edges, layers and memories, and its locked
limits add a size of 133,000 cells and the rate goal at 48 lane cycles a
query.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Derivative
   * - top module and sign-off level
     - ``fomalhaut_icp_l5`` (``rtl/fomalhaut_icp_l5.v``), which holds
       ``fomalhaut_icp`` with ``LANES = 5`` as ``u_icp`` and has the part's
       ports, names and widths
   * - design description and sign-off configuration
     - ``designs/fomalhaut_icp_l5.json``, ``signoff/fomalhaut_icp_l5.toml``
   * - constraints
     - ``constraints/func_l5.sdc`` and ``constraints/shift_l5.sdc``, which
       set the instance path ``u_icp.`` and read the part's files
   * - build
     - ``make derivative-l5`` (``make DERIVATIVE=l5 signoff``) into
       ``build/l5``
   * - testbench
     - the part's bench, whose lane count and top come from the defines
       ``BENCH_LANES`` and ``BENCH_TOP`` of each design description

Because the derivative has a module name of its own, its top level can
never link the four-lane netlist in its place. Flat synthesis names every
cell of the part with the prefix ``u_icp.``, so the flow's scripts and the
constraints that find cells by name take that path from ``CORE_PATH``.

What grows
----------

Five lanes add a search lane with its six context entries, a requester at
each of the 16 surfel arbiters (six in all, the five lanes and the reorder
buffer) and at each split arbiter (five), the lanes' return multiplexers,
and a read and a write port of the context file, which then has 30 entries
and 12 ports (five lane pairs, entry and retire). The reorder buffer with
64 slots, the top-level split registers and the normal-equation unit were
sized for five lanes from the start, so the RTL adds only the wrapper.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit, kept-module synthesis
     - Part (4 lanes)
     - Derivative (5 lanes)
     - Plan estimate
   * - search lanes
     - 17,869
     - 22,485 (+4,616)
     - +5,000
   * - context file
     - 9,693
     - 12,339 (+2,646)
     - +2,500
   * - bank crossbar and arbiters
     - 5,424
     - 6,647 (+1,223)
     - +1,300
   * - scheduler and retire unit
     - 661
     - 809 (+148)
     - 
   * - rest of the block
     - 43,772
     - 43,780 (+8)
     - 0
   * - all units
     - 77,419
     - 86,060 (+8,641)
     - +8,800
   * - flat synthesis
     - 72,834
     - 80,362 (+7,528)
     - 
   * - standard cells after placement, taps aside
     - 
     - 88,847
     - about 99,500 with the tree, repair, spares and taps

The units come from ``make synth-units`` on the derivative's first
synthesis (the same sources as release 1.5 with the wrapper added). The
estimate holds, so the plan's figures stand. The derivative's locked size of
133,000 is 1.5 times the planned 99,500 placed cells, far from the count.

Figures at five lanes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - At five lanes
   * - live contexts
     - ``LANES/48 x 288 = 30`` by Little's law, every context, as at four
       lanes where 24 of 24 are live at the rate
   * - split bank reads
     - 12 bank reads in a query of 41 slots with two backtracks, so five
       lanes ask ``5/41 x 12 = 1.46`` a cycle, 73 % of the two banks (1.25
       a cycle, 62.5 %, at the mean of 48 slots)
   * - surfel bank reads
     - Three bursts of eight in that query, ``5/41 x 24 = 2.93`` reads a
       cycle over 16 banks, 18 % of each, and the reorder buffer's one a
       match, about 0.10 a cycle. A burst uses the eight banks of its group
       one a cycle, so two lanes meet only where they ask for the same bank
       in the same cycle.
   * - reorder buffer
     - 64 slots less 30 live queries leave 34 for results that wait behind
       the oldest query. Behind a query of 164 lane slots they were full 292
       cycles after it entered (see Reorder buffer), after which the intake
       stops until it retires.
   * - normal-equation unit
     - One correspondence every 9 cycles against 9.6 needed, 6 % in hand

The normal-equation unit sets the workload's figure at both lane counts. The
workload run takes 25,968 cycles for 2,890 kept points at five lanes and
26,058 at four, about one point every nine cycles either way, which reads as
44.93 lane cycles a query at five lanes (45.85 on the crossing, 44.03 on the
plaza) and 36.07 at four. The model puts the same queries at 29.2 lane slots
a query on the crossing and 29.3 on the plaza. At five lanes the lanes hold
a step for 31.1 cycles a query, the model's slots and the retries after lost
grants, and wait the other 13.8 behind the full reorder buffer, which the
normal-equation unit drains one result every nine cycles (``make
DERIVATIVE=l5 rate-probe PROBE_TEST=workload``). The figure therefore meets
the limit of 48 with the unit's 6 % in hand, and it shows nothing of the
lanes' own headroom, which the bank-conflict run exercises. On a scene whose queries take about
36 lane slots, as the workload's do, the derivative is no faster than the
part. It gains only where queries backtrack more.

Where queries backtrack enough for the lanes to set the rate, the fifth lane
pays off. Scan 2 of the bank-conflict run sends 40 copies of the crown query
of 164 lane slots, which keep every context in use for about 1,000 cycles.
In those cycles the query at entry is refused 99 % of the time and the
reorder buffer never fills, so the lanes alone set the rate (``make
rate-probe`` and ``make DERIVATIVE=l5 rate-probe``, span 1).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Scan 2 of the bank-conflict run
     - Four lanes
     - Five lanes
   * - lane slots moved a cycle, every context in use
     - 3.70
     - 4.44
   * - cycles a query, every context in use
     - 44.34
     - 36.94
   * - cycles a query, whole scan
     - 51.38
     - 45.23
   * - lost split grants, share of lane slots
     - 6.9 %
     - 10.5 %
   * - normal-equation unit takes one result in
     - 51.4 cycles
     - 45.2 cycles

The fifth lane gives 20 % where 25 % is the ideal. The rest goes to lost
grants at the two split macros, which serve 0.89 reads a cycle at five lanes
against 0.74 at four. Over the whole scan the gain is 14 %, because the
queries left after the first fill give each lane too few contexts to cover
the five-cycle level loop. Five lanes outrun the unit's one result every
nine cycles only when queries average more than about 40 lane slots, and
the workload's take 29.

Outline
-------

The core-size method of the part gives the derivative its outline, from its
own first synthesis. The cells take 13,772 µm\ :sup:`2` with the flip-flops at
their scan size and the macros 23,174 µm\ :sup:`2`, so ``A / 0.62`` is 59,590
µm\ :sup:`2`. The core's height comes to 198.52 µm (735.3 rows), and the
nearest legal count is 732 rows (197.64 µm).

Step 3 of the method (the width as ``A / 0.62`` over the height) would then
give 5,583 sites and a north margin of 3.92 µm, outside the rule of 1.5 to 3
µm. Rounding the rows by ``δ`` moves the north margin by about ``-2δ``, so
the rule holds only within a third of a micron of the exact height, which the
part's 724 rows happened to meet. For the derivative the width is taken
instead from the 3:2 die with the part's margins on all four sides, which is
``1.5 h + 3 x 2.16 - 2 x 2.052`` rounded down to whole sites. Rows rounded
down, as here, keep the utilization at or above 62 %.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outline
     - Part (release 1.1 on)
     - Derivative
   * - die
     - 299.376 x 199.584 µm
     - 302.940 x 201.960 µm
   * - core
     - 295.272 x 195.480 µm, 5,468 sites, 724 rows
     - 298.836 x 197.640 µm, 5,534 sites, 732 rows
   * - starting utilization
     - 62.0 % (at release 1.1's area)
     - 62.6 %
   * - north margin
     - 1.944 µm
     - 2.160 µm
   * - spine, middle bands
     - 125.22 µm, 27.48 µm
     - 128.79 µm, 29.64 µm

Floorplan
---------

The floorplan scripts are the part's, since every place in them is found by
query and measured from the core. The macro groups keep their orientations,
channels and 85.02 µm width, so the spine widens by 3.57 µm and each middle
band by 2.16 µm. The split macros stay on the spine's centre line under the
strap pairs nearest the middle, now 11.755 µm apart (11.606 in the part). The
placer puts the fifth lane and its context slice in the spine among the
others, with the crossbar between the groups and the split macros at its
centre, as the part's regions give.

The pins keep the part's edges and order. Each moves along its edge in
proportion to the edge's length, onto the nearest track of its layer, so the
west pins span 89.2 to 113.0 µm, inside the wider band with 2 µm to spare at
each end. The LEF abstract is therefore new.

The grid keeps its straps, pitches and thinned macro stacks. At each row end
beside a split macro, both nets are now more than 4 µm from a stack on the
far side, so the west ends of both split macros get a narrow strap of each
net, 1.1 µm apart, where the part needed one. There are 47 spare islands (49
in the part), since the grid of 27 µm falls differently on the wider core.
The clock enters at the same south-edge pin place, scaled, and the trunk runs
up the spine's centre line as in the part. The trunk and the farthest macro's
branch grow by about 4 µm. The tree keeps release 1.5's LVT buffers, but
its first eight levels are SLVT, against four in the part, because the
derivative's tree is 12 levels deep against the part's 11. Its insertion
must stay within 380 ps at SS, and within the flow's 360 ps.

The tree builder moves each clock gate toward its registers. In the first
pass it moved gates up to 86 µm from the placer's spot beside their enable
logic, so one enable driver (a NOR2xp33) drove 8.3 fF at 371 ps of slew.
The tree stage then missed setup by 77 ps and its repair took itself back.
Before the tree is built, the derivative therefore moves every gate whose
enable has 250 ps of slack at ideal clocks to its registers' centre, and
repairs the enable drivers for the new wires. The 18 gates with less keep
their spot. Holding every gate at the placer's spot also let the repair
close, but the builder balances all branches to the latest gated one, so
the whole tree came 20 to 35 ps later.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage at SS (placed wires)
     - First pass
     - Gates held
     - Gates moved, 8 SLVT levels
   * - setup before the stage's repair
     - -77.0 ps
     - -48.4 ps
     - -56.0 ps
   * - setup after it
     - -77.0 ps (taken back)
     - +2.5 ps
     - +9.4 ps
   * - latest flop, latest SRAM
     - 370.2, 372.3 ps
     - 402.3, 407.7 ps
     - 339.2, 350.8 ps
   * - flop skew (midpoints)
     - 37.3 ps
     - 45.3 ps
     - 26.2 ps

The "gates held" column has four SLVT levels. With the gates left to the
builder, seven SLVT levels closed the stage by its repair alone (+0.1 ps,
latest pin 359.8 ps), and eight let the repair be taken back again
(-49.9 ps), so the repair alone is no fix.

Known risk
----------

The twelve context-file ports and the crossbar to the 16 macros compete for
the spine's tracks harder than at four lanes, because the spine has 3 % more
width for 25 % more lane logic. We judged it at the first global route, with
the track demand by layer in the spine, which ``scripts/spine_tracks.py``
counts from the route's guides: each net once a layer and gcell, against the
tracks that the router may fill (its adjustments taken off). The route had
no overflow, and only M6 moved by more than a point against release 1.5's
part.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Part, release 1.5 (mean, 95th percentile)
     - Derivative, first pass
     - Gcells over the usable tracks, part and derivative
   * - M2
     - 22.6 %, 58.3 %
     - 22.4 %, 48.6 %
     - 0.02 %, 0.03 %
   * - M3
     - 40.3 %, 78.9 %
     - 40.2 %, 78.9 %
     - 0.30 %, 0.63 %
   * - M4
     - 43.9 %, 73.7 %
     - 43.6 %, 73.7 %
     - 0.31 %, 0.31 %
   * - M5
     - 30.5 %, 63.2 %
     - 30.1 %, 63.2 %
     - 0.05 %, 0.11 %
   * - M6
     - 32.7 %, 56.1 %
     - 33.0 %, 67.4 %
     - 0.06 %, 0.58 %
   * - M7
     - 30.3 %, 66.0 %
     - 30.8 %, 66.0 %
     - 0.01 %, 0.04 %

The M6 rise lies over and between the split macros, where the crossbar's
horizontal nets cross the spine's centre, and the map of the most used layer
at each gcell shows it there (dark under half of the usable tracks, yellow
to red up to all of them, white beyond, north up). ``scripts/spine_tracks.py``
drew it from run 23's guides.

.. image:: l5_spine_tracks.png
   :alt: the spine's most used layer at each gcell of the derivative's first global route

The detailed router closed the first pass's route with no violation, so it
gave no reason to change the floorplan. The routed layout of release 1.6,
drawn by ``flow/picture.tcl`` from run 26's final DEF, and its clock network
by flavour (SLVT red, LVT green, clock gates yellow):

.. image:: l5_layout.png
   :width: 480
   :alt: routed layout of the five-lane derivative

.. image:: l5_clock_tree.png
   :width: 480
   :alt: clock network of the five-lane derivative by threshold voltage
