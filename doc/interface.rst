=======================
fomalhaut-icp interface
=======================

The block has three AXI4-Stream interfaces on ``clk`` (points in, map in,
sums out), an 8-bit configuration ring on ``ring_clk``, and the scan ports.
Every port is sampled or driven on the rising edge of its clock, every output
comes from a register through at most one gate, and no input but ``scan_en``
reaches an output without passing a register. The streams follow the AXI4-Stream handshake. A beat transfers in a
cycle where ``tvalid`` and ``tready`` are both high, a source holds its beat
stable until it transfers, and the block never waits for ``tready`` before
raising its own ``tvalid``. There is no TKEEP, TSTRB, TID, TDEST or TUSER.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 709 ps in ``func``, 10 ns in ``shift``.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low, synchronized to ``clk``.
   * - ``ring_clk``
     - 1
     - in
     - 
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low, synchronized to ``ring_clk``.
   * - ``pt_tdata``
     - 64
     - in
     - ``clk``
     - One scan point a beat.
   * - ``pt_tvalid``
     - 1
     - in
     - ``clk``
     - Point beat valid.
   * - ``pt_tlast``
     - 1
     - in
     - ``clk``
     - Last point of a scan.
   * - ``pt_tready``
     - 1
     - out
     - ``clk``
     - The block takes a point.
   * - ``map_tdata``
     - 128
     - in
     - ``clk``
     - One map beat.
   * - ``map_tvalid``
     - 1
     - in
     - ``clk``
     - Map beat valid. Also requests a load.
   * - ``map_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of a map (beat 4,223).
   * - ``map_tready``
     - 1
     - out
     - ``clk``
     - The block takes a map beat.
   * - ``sum_tdata``
     - 64
     - out
     - ``clk``
     - One sum or the status word.
   * - ``sum_tvalid``
     - 1
     - out
     - ``clk``
     - Sum beat valid.
   * - ``sum_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a packet (beat 27, the status word).
   * - ``sum_tready``
     - 1
     - in
     - ``clk``
     - The consumer takes a sum beat.
   * - ``ring_in``
     - 8
     - in
     - ``ring_clk``
     - Byte shifted into segment byte 0.
   * - ``ring_shift``
     - 1
     - in
     - ``ring_clk``
     - Shift the segment one byte.
   * - ``ring_update``
     - 1
     - in
     - ``ring_clk``
     - Load the shadow from the segment and request a copy.
   * - ``ring_capture``
     - 1
     - in
     - ``ring_clk``
     - Load the segment from the shadow and the status.
   * - ``ring_out``
     - 8
     - out
     - ``ring_clk``
     - Segment byte 116.
   * - ``scan_en``
     - 1
     - in
     - both
     - High in ``shift``, low in ``func``.
   * - ``scan_in``
     - 16
     - in
     - see below
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - see below
     - Scan chain outputs.

Chains 0 to 13 shift on ``clk`` and chains 14 and 15 on ``ring_clk``. The
chains are stitched in layout, where each ``scan_out`` leaves through an AND
gate with ``scan_en``, so it reads 0 in ``func``. In the RTL ``scan_out`` is
tied to 0.


Point stream
============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``pt_tdata`` bits
     - Field
   * - 19:0
     - x, signed millimetres
   * - 39:20
     - y, signed millimetres
   * - 59:40
     - z, signed millimetres
   * - 63:60
     - ignored

A scan is the run of beats up to and including the one with ``pt_tlast``.
Any number of points makes a scan, and every scan gives one sum
packet, even if all of its points are dropped. A point outside the box after
the transform is dropped and counted in its own scan's status word. A dropped
point that carries ``pt_tlast`` still ends its scan.

``pt_tready`` comes from a register, so it can only follow a condition a
cycle or two late, and a two-entry buffer behind the port takes the beats
that arrive meanwhile. It is low in these cases only:

* the core's synchronized reset is asserted,
* the map is not valid, or the core has no configuration,
* a hold is active (a map or a configuration copy is waiting for the drained
  boundary) and the scan's TLAST point has been taken, or no point of a new
  scan has,
* the buffer is full, or holds one beat while ``pt_tready`` is high, because
  a beat may arrive in that cycle.

The buffer fills when points come faster than the transform takes them, one
every three cycles, so a steady stream is taken at that rate, with at most
two beats in a row. It also fills when a stage after the transform stalls:
no context is free, the reorder-buffer slot of the next point is still
occupied, or the point carries TLAST and four scans' drop counts are already
waiting for their status words. While a hold is active inside a scan,
``pt_tready`` is high at most every second cycle, because a TLAST taken in
one cycle is known only in the next.

Every point holds the transform for three cycles, whether it is kept or
dropped. When a share ``d`` of a scan's points is dropped, even a continuous
stream therefore brings a kept point only every ``3/(1 - d)`` cycles. The
rate of ``LANES/48`` queries a cycle needs one every ``48/LANES`` cycles, so
it holds only while ``d`` is at most ``1 - 3 * LANES/48``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``LANES``
     - Largest drop share at the full rate
   * - 2
     - 87.5 %
   * - 3
     - 81.25 %
   * - 4
     - 75 %
   * - 5
     - 68.75 %

A scan that drops more runs below the rate however fast its points arrive.
At the bound, with queries of well under 48 lane slots, a continuous stream
offered to a drained block is taken two beats in a row and then exactly one
beat every three cycles, and the scan's status word counts every dropped
point.

While a sum packet waits for ``sum_tready``, the normal-equation unit adds
the next scan, and the intake stops once the scan after it fills the 64
reorder-buffer slots and the stages before them (70 kept points when all of
the scan's points are kept and come one a cycle, otherwise 64 to 70), or at a
TLAST point once four scans' drop counts wait. A
source must therefore not make the rest of a scan wait for the sums of an
earlier scan.


Map stream
==========

A map is exactly 4,224 beats. The first 128 carry split values and the rest
carry the 4,096 surfels in index order.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beats
     - ``map_tdata`` bits
     - Field
   * - 0 to 127 (beat ``j``)
     - ``32m+19 : 32m``
     - Split value of node ``4j+m`` (m = 0 to 3), signed. Bits
       ``32m+31 : 32m+20`` are ignored, and node 511 (beat 127, m = 3) does
       not exist and is ignored.
   * - 128 to 4,223
     - 19:0, 39:20, 59:40
     - Surfel ``beat - 128``, position x, y, z, signed millimetres.
   * - 
     - 75:60, 91:76, 107:92
     - Normal nx, ny, nz, signed with 14 fraction bits.
   * - 
     - 127:108
     - Stored and never read (below).

``map_tlast`` must be high on beat 4,223 and on no other beat. During beats 0
to 127 ``map_tready`` is low for the three cycles after each beat is taken,
because each beat writes its four split values one a cycle. Surfel beats may
go one a cycle, so a load takes at least 4,608 cycles.

Bits 127:108 of a surfel beat are written into the surfel memory with the
rest of the beat, but no unit reads them and no port returns them. They may
hold any value, and the sums are the same whatever they hold. The block has
no path that reads a loaded map back, so a CPU that wants to check a load
must keep its own copy of the map or its checksum.

A load starts only at a drained scan boundary. When ``map_tvalid`` is high
while no load is running, the block lets the current scan finish (it takes
points up to and including the next TLAST point, or none if no point of a new
scan has been taken) and drains. A configuration copy that is waiting is made
first. Only then does ``map_tready`` rise. The map is invalid from the first
beat of a load until the load completes correctly, and points are refused
meanwhile. Points resume after the map's TLAST when the map is valid and the
core has a configuration.

The loader counts beats from the start of each load.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Load
     - Case
     - Outcome
   * - correct
     - TLAST on beat 4,223
     - Map valid, map error clear.
   * - short
     - TLAST on a beat before 4,223
     - The load ends at that beat. Map invalid, map error set.
   * - long
     - No TLAST on beat 4,223
     - Map invalid, map error set. Further beats are taken and discarded
       through the next TLAST (for example beat 4,230 or 4,300).

A failed load leaves the banks partly written, so the map stays invalid until
a later load completes correctly. Map valid and map error are readable in
ring status byte 114.


Sum stream
==========

After the result of a scan's TLAST point (or its marker) has been added, the
block sends one packet of 28 beats and then clears its sums and counters for
the next scan. Packets leave in scan order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0 to 5
     - ``H00``, ``H01``, ``H02``, ``H03``, ``H04``, ``H05``
   * - 6 to 10
     - ``H11``, ``H12``, ``H13``, ``H14``, ``H15``
   * - 11 to 14
     - ``H22``, ``H23``, ``H24``, ``H25``
   * - 15 to 17
     - ``H33``, ``H34``, ``H35``
   * - 18 and 19
     - ``H44``, ``H45``
   * - 20
     - ``H55``
   * - 21 to 26
     - ``g0`` to ``g5``
   * - 27
     - status word, with ``sum_tlast``

Each sum is a 48-bit signed value, sign-extended to 64 bits. Index 0 to 2
belongs to ``a = p' x n`` and index 3 to 5 to the normal ``n``. The
least significant bit of each sum is worth the following, times the weight
over 65,536.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sums
     - Unit of one LSB
   * - ``H`` with both indices in 0 to 2
     - 1 mm\ :sup:`2`
   * - ``H`` with one index in 0 to 2 and one in 3 to 5
     - 2\ :sup:`-14` mm
   * - ``H`` with both indices in 3 to 5
     - 2\ :sup:`-28`
   * - ``g0`` to ``g2``
     - 2\ :sup:`-4` mm\ :sup:`2`
   * - ``g3`` to ``g5``
     - 2\ :sup:`-18` mm

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status bits
     - Field
   * - 15:0
     - Matched points in the scan, saturating at 65,535.
   * - 31:16
     - Dropped points in the scan, saturating at 65,535.
   * - 43:32
     - Queries whose stack overflowed, matched or not, saturating at 4,095.
   * - 51:44
     - Scan number modulo 256. The first scan after ``rst_n`` is 1.
   * - 55:52
     - Configuration tag in force for the scan.
   * - 56
     - Clamp flag. At least one of the scan's sums was clamped, so a sum of the
       packet may differ from the exact sum of its terms (below).
   * - 63:57
     - 0

A scan whose points were all dropped still gives a packet with all sums 0.
``sum_tdata`` and ``sum_tlast`` hold while ``sum_tvalid`` is high and
``sum_tready`` low, and ``sum_tlast`` is high only on beat 27.

Clamp flag
----------

A clamped sum leaves as its rail value, which the solver cannot tell from a
large exact sum, so the status word says whether the scan clamped any sum.

Each of the 27 sums is stored with one bit more than the packet's 48. An add
reads the stored value, saturates it to 48 bits, adds its term and stores the
exact 49-bit result. A stored value outside -2\ :sup:`47` to
2\ :sup:`47` - 1 is saturated when it is next read, by the next add to that
sum or, after the scan's last add, on its way into the packet. Each such read
is a clamp. Every stored value is read once more before the sums clear, so
bit 56 is 1 exactly when some add of the scan, from the first result after
the previous packet's snapshot (or after ``rst_n``) to the TLAST result, gave
an exact sum outside the 48-bit range. A result that lands on a rail exactly
is not a clamp.

For example, with ``H11`` at 2\ :sup:`47` - 2\ :sup:`40` a term of
2\ :sup:`41` gives the exact sum 2\ :sup:`47` + 2\ :sup:`40`, which the
next read clamps to 2\ :sup:`47` - 1. If later terms take ``H11`` down to
2\ :sup:`46`, the packet carries 2\ :sup:`46` and bit 56 still reads 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Bit 56 of the scan's packet
   * - No add leaves the range, including sums that land on a rail exactly
       or stay just inside it
     - 0
   * - A sum passes the top rail (a positive clamp) or the bottom rail (a
       negative clamp)
     - 1
   * - A sum is clamped and later comes back in range, so that no sum of the
       packet is on a rail
     - 1
   * - The scan's last add is its only clamp
     - 1
   * - Every point of the scan is dropped, or none matches
     - 0
   * - ``rst_n`` during a scan after a clamp
     - The scan gives no packet. The next packet's flag covers its own scan
       alone.
   * - ``rst_n`` during a packet
     - The packet is lost. The next packet's flag covers its own scan alone.
   * - ``ring_rst_n`` during a scan after a clamp
     - 1, as without the reset. The ring reset does not reach the sums.
   * - Back-to-back scans
     - The flag belongs to the scan of its packet. A clamp in the next scan,
       while the packet waits or is being sent, shows only in the next
       packet.


Configuration ring
==================

The segment is 117 bytes on ``ring_clk``. On a rising edge, with the ring's
synchronized reset low, at most one operation acts, in this priority:

#. ``ring_shift`` high: byte 0 takes ``ring_in`` and byte ``k`` takes byte
   ``k-1``. ``ring_out`` is byte 116 itself.
#. ``ring_update`` high: if the ring is not busy, the shadow loads the used
   bits of bytes 0 to 113, shadow valid sets and a copy request starts, which
   makes the ring busy. If the ring is busy, the update is ignored and update
   refused sets.
#. ``ring_capture`` high: bytes 0 to 113 load from the shadow, with unused
   bits 0, and bytes 114 to 116 load from the status copy and the ring's
   flags. Update refused then clears.

The segment is only a shift register. Nothing in the block acts on it until
an update.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bytes
     - Field (multi-byte fields low byte first)
   * - 0
     - Control. Bits 3:0 are the configuration tag, bits 7:4 are ignored.
   * - 1 to 18
     - Rotation ``R00``, ``R01``, ``R02``, ``R10`` to ``R22``, two bytes
       each, signed with 14 fraction bits.
   * - 19 to 27
     - Translation ``tx``, ``ty``, ``tz``, three bytes each, bits 19:0 used,
       signed millimetres.
   * - 28 to 36
     - Box minimum x, y, z, laid out as the translation.
   * - 37 to 45
     - Box maximum x, y, z, laid out as the translation.
   * - 46 to 48
     - Gate, 24 bits, squared millimetres.
   * - 49
     - Weight shift, bits 4:0 used.
   * - 50 to 113
     - Weight table entries 0 to 31, two bytes each, unsigned.
   * - 114
     - Status flags, read only (table below).
   * - 115
     - Scan number of the last packet formed, read only. The packet may not
       have been sent yet.
   * - 116
     - Bits 3:0 are the configuration tag in force in the core, read only,
       and 0 while the core has no configuration. Bits 7:4 are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Byte 114 bit
     - Flag
     - Meaning
   * - 0
     - map valid
     - The last load completed correctly.
   * - 1
     - map error
     - The last load was short or long. It changes only when a load ends, or
       passes beat 4,223 without TLAST.
   * - 2
     - core configured
     - The core holds a configuration.
   * - 3
     - copy busy
     - The shadow is locked and updates are refused (see below).
   * - 4
     - update refused
     - An update was refused since the last capture.
   * - 5
     - shadow valid
     - The shadow holds an update made since the last ``ring_rst_n``.
   * - 7:6
     - 
     - 0

Bits 0 to 2, byte 115 and byte 116 come from the core through the status
handshake. Bits 3 to 5 are the ring's own.

Busy and refused
----------------

The ring is busy while any of these holds:

* its configuration request is high,
* the core's acknowledge, as synchronized in the ring, is high,
* the status copy reports a copy pending in the core,
* fewer than two status transfers have been taken since the later of the
  last ``ring_rst_n`` and the last fall of the acknowledge.

Busy therefore lasts from an accepted update until the copy has been made and
acknowledged, the acknowledge has fallen and two status transfers have
followed. The second of those started after the copy, so when busy clears,
bytes 114 to 116 already show the new configuration. After ``ring_rst_n`` the
same rules keep the shadow still under a copy that the core committed to
before the reset. A status transfer takes about six ``ring_clk`` cycles.

While busy the shadow does not change. An update that arrives then is refused,
and its data stays only in the segment. Update refused stays set until a
capture has loaded it into byte 114, and ``ring_rst_n`` also clears it.

Loading a configuration
-----------------------

The CPU loads and checks a configuration as follows.

#. Capture and read byte 114 until copy busy is 0. This capture also clears
   any old refused flag.
#. Shift the 117 bytes in, byte 116 first and byte 0 last, together with the
   other segments of the ring. The values shifted into bytes 114 to 116 do
   not matter.
#. Give one edge with ``ring_update`` high and ``ring_shift`` low.
#. Capture and read byte 114. If update refused is 1, the update was lost and
   the capture has overwritten the segment, so go back to step 1.
#. Capture until copy busy is 0. Core configured must then be 1 and byte 116
   must hold the new tag. Bytes 0 to 113 can be compared with what was
   shifted in, with unused bits reading 0.

After a capture, ``ring_out`` shows byte 116, then byte 115 after one shift,
byte 114 after two, and so on down to byte 0 after 116 shifts. The CPU
should give consecutive configurations different tags, because the tag in
each scan's status word is the only record of which configuration that scan
used.

Configuration and status handshakes
-----------------------------------

The copy from the shadow to the core happens at the next drained scan
boundary. If no point of a new scan has been taken, that is as soon as the
pipeline is empty. Otherwise the intake takes the rest of the current scan up
to its TLAST point, and the copy waits until that scan's results have all
been added and its sums have moved to the snapshot, which may in turn wait
for the previous packet to be read. The copy is made in one ``clk`` cycle,
and every scan that starts after it uses the new configuration. A map waiting
at the same boundary is loaded after the copy.

An update that races the first point of a scan may apply before or after that
scan. The tag in the scan's status word tells which.

The ring offers its shadow again, without an update, whenever the shadow is
valid, the ring is not busy and the status copy says the core has no
configuration. A core reset alone therefore gets its configuration back
without any CPU action. After ``ring_rst_n`` the shadow is no longer valid,
so a later core reset needs a new update.

The core sends a 16-bit status word continuously, one transfer after
another. It loads the word as it raises its request and holds it until the
next, and the ring copies it when it sees the request.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Status word bits
     - Field
     - Shown in
   * - 0
     - map valid
     - byte 114 bit 0
   * - 1
     - map error
     - byte 114 bit 1
   * - 2
     - core configured
     - byte 114 bit 2
   * - 3
     - copy pending
     - busy only
   * - 11:4
     - scan number of the last packet formed
     - byte 115
   * - 15:12
     - configuration tag in force, 0 while the core has no configuration
     - byte 116 bits 3:0

Copy pending means that the core has seen a request and not yet made the
copy. At the functional clocks and the worst phase of the two clocks, the
status copy that a capture reads was taken in the core at most 9
``ring_clk`` cycles before the capture, so a change in the core shows in
every capture from the tenth ``ring_clk`` edge after it.

Status after a core reset
-------------------------

A core reset does not reach the ring. After ``rst_n`` alone, bytes 114 to
116 still show the last status taken before the reset, and copy busy does not
tell that they are out of date. The core starts its first status transfer
after the reset once its 64 quiet cycles have passed, and at the functional
clocks a capture at the tenth ``ring_clk`` edge after ``rst_n`` rises, or at
any later one, reads its word: map valid, map error and core configured 0,
scan number 0 and tag 0. The RTL gives it from the ninth edge at the worst
phase of the two clocks, and the tenth allows for a synchronizer that
resolves a cycle late.

If the shadow is valid, the ring offers it again as soon as it holds a fresh
word that shows no configuration, or it still holds the request of a copy
that the reset cut (Where requests meet). Copy busy then reads 1 until the
copy has been made and reported. From the 36th ``ring_clk`` edge after
``rst_n`` rises a capture reads copy busy 0, core configured 1 and the
shadow's tag. The RTL gets there by the 35th edge at the worst phase of the
two clocks, after two status transfers, the copy and its acknowledge, and two
more transfers. Before that, one capture, at the edge where the ring raises
its request, reads copy busy 0 with core configured 0 and shadow valid 1,
although the copy is on its way.

After releasing ``rst_n`` alone, the CPU therefore waits 36 ``ring_clk``
cycles and then captures until copy busy is 0. If core configured is 0 while
shadow valid is 1, it captures again before it concludes that the core has
no configuration.


Drained scan boundary
=====================

A boundary is drained when the intake has stopped at a scan's end, the
transform, contexts, reorder buffer and normal-equation unit are empty, and
the last scan's sums are in the snapshot. They need not have been sent. The
block waits for a drained boundary before a configuration copy and before a
map load, and makes them in that order. Points resume once both are done and
the map and configuration are valid.

A request raises hold 2 ``clk`` cycles after ``map_tvalid`` rises, or at the
fourth ``clk`` edge after the ``ring_clk`` edge that takes an update (the
fifth if the core's synchronizer resolves late). The boundary control
registers the units' empty flags and trusts them once two samples in a row
agree and hold has stood for seven cycles. The last event of a scan that the
ports show is the rise of ``sum_tvalid`` with the first beat of its packet,
because the sums move to the snapshot in that cycle. The block then acts at
the later of these two times:

* 10 cycles after hold rises,
* 5 cycles after ``sum_tvalid`` rises with the first beat of the packet of
  the scan before the boundary.

At that time the copy is made, or ``map_tready`` rises if no copy waits.
After a copy, ``pt_tready`` rises 2 cycles later, or ``map_tready`` if a map
waits. Every figure counts ``clk`` cycles between the edges at which the
ports change, and each holds exactly in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Ports
   * - Map behind a scan, requested early
     - ``map_tready`` rises 5 cycles after the packet's first beat.
   * - Copy behind a scan, requested early
     - ``pt_tready`` rises 7 cycles after the packet's first beat.
   * - Copy and map behind a scan
     - ``map_tready`` rises 7 cycles after the packet's first beat.
   * - Map on a drained block
     - ``map_tready`` rises 12 cycles after ``map_tvalid``.
   * - Update on a drained block that takes points
     - ``pt_tready`` falls at the fifth ``clk`` edge after the update's
       ``ring_clk`` edge and rises 11 cycles later, 2 cycles after the copy.

A request that comes while the block is still drained from a load or copy
that has just ended, before hold has fallen, is served no later than on a
drained block, by the figures above; how much sooner depends on its phase
and is not specified.


Resets
======

Each reset passes a two-flop synchronizer in its own domain. Below, edge
``k`` is the ``k``-th rising edge of the domain's clock after the reset input
changes. A reset must be held low for at least three rising edges of its
clock, and both clocks must run while it is held.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``rst_n``
     - Core reset
   * - Clears
     - Every query, the reorder buffer, the sums, counters and snapshot (an
       unsent packet is lost), the drop-count FIFO, the hold, map valid and
       map error, the core's configuration and tag, the scan number, and the
       core sides of both handshakes.
   * - Keeps
     - The SRAM contents, which are not used until a new map has loaded. The
       whole ring domain.
   * - Ports while asserted
     - From edge 2 after ``rst_n`` falls, ``pt_tready``, ``map_tready``,
       ``sum_tvalid`` and ``sum_tlast`` are low and ``pt_tvalid``,
       ``map_tvalid`` and ``sum_tready`` are ignored. The core state clears
       at edge 4 and stays clear while the reset is held. A point or map
       beat taken at edge 1 or 2 is lost with the rest of the core state, and
       a packet cut short there has no TLAST.
   * - After release
     - The core runs from edge 4 after ``rst_n`` rises. ``map_tready`` is
       high from edge 4, so a map beat offered from the first cycle is taken
       as beat 0 of a new load at edge 5. The core's handshake outputs stay
       low for 64 cycles, and a capture shows the reset from the tenth
       ``ring_clk`` edge (Status after a core reset). Points are refused
       until the map is valid and the configuration is back, which the ring
       sends by itself when its shadow is valid. The next packet is scan
       number 1. The point source must restart its scan, because the next
       point begins a new scan.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``ring_rst_n``
     - Ring reset
   * - Clears
     - The segment, shadow valid, update refused, the status copy (byte 114
       bits 0 to 2 and bytes 115 and 116 read 0 until the first status
       transfer) and the ring sides of both handshakes.
   * - Keeps
     - The shadow's contents. The core's configuration, map and traffic, which
       run on undisturbed. A copy that the core has already seen still
       completes from the unchanged shadow.
   * - Ports while asserted
     - From edge 3 after ``ring_rst_n`` falls, ``ring_out`` reads 0, because
       it is segment byte 116, and ``ring_shift``, ``ring_update`` and
       ``ring_capture`` are ignored.
   * - After release
     - The ring acts again from edge 3 after ``ring_rst_n`` rises. An update
       is refused until busy clears, two status transfers after the release
       once the core is out of reset. A capture returns the kept shadow
       (unknown after power-up until the first update).


Modes
=====

In ``func``, ``scan_en`` is low, ``clk`` runs at 709 ps and ``ring_clk`` at
10 ns. Outside reset either clock may stop and restart without a short
pulse. The other domain runs on, and a copy or a status transfer that needs
the stopped domain waits until its clock runs again. In ``shift``,
``scan_en`` is high, both clocks run at 10 ns, every clock gate is open and
every flip-flop shifts along its chain. The functional outputs then toggle
with the chain contents and the functional inputs are ignored, so the top
level must not interpret them. Functional operation
after a shift needs both resets, because the chains leave every register
holding scan data.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Lanes and the reorder buffer on one bank in one cycle
     - One grant, by rotating priority among those requesting. A loser
       retries the same request the next cycle, and a requester that keeps
       asking is granted within ``LANES + 1`` cycles. The order changes
       timing only, not the sums.
   * - Two lanes on the same bank and address
     - As above. Requests are not merged.
   * - The map loader and any other requester
     - While the loader writes, no other requester is granted on any bank.
       It writes only at a drained boundary, so no other request is waiting.
   * - Entry and retire on one context
     - Cannot coincide. Entry writes only a free context, and a context
       becomes free at the end of the cycle in which retire reads it.
   * - A lane's write-back and a read of the same context
     - Cannot coincide. A context is not ready for its next step until its
       write-back is done.
   * - Retire and a TLAST marker filling the reorder buffer in one cycle
     - Both are written. Their slots differ, because each slot belongs to one
       sequence number.
   * - A map request or a configuration copy against a running scan
     - Held to the drained boundary after that scan's TLAST point.
   * - A map request and a configuration copy at one boundary
     - The copy first, then the map.
   * - A copy requested while a map loads
     - The order is free. Nothing is in flight, so the copy may land during
       or after the load with the same result.
   * - ``ring_update`` while a copy is busy
     - Refused. The shadow is unchanged and update refused is set until the
       next capture.
   * - An update and the first point of a scan
     - The copy may apply before or after that scan. The status word's tag
       tells which.
   * - ``ring_shift``, ``ring_update`` and ``ring_capture`` on one edge
     - Shift, else update, else capture.
   * - A capture and a status transfer on one edge
     - The order is free. The capture reads a whole status, old or new.
   * - ``rst_n`` during a copy
     - If the ring has not sampled the core's acknowledge when the reset
       clears it, the ring keeps its request and the core makes the copy
       again as soon as its 64 quiet cycles have passed. If the ring has
       sampled it, the handshake completes, the core reports no
       configuration and the ring offers the shadow again. An acknowledge
       shorter than a ``ring_clk`` cycle may or may not be sampled, so which
       of the two follows is not specified. Both end with the shadow's
       configuration in force, and the CPU reads the status as Status after
       a core reset describes.
   * - ``rst_n`` during a status transfer
     - The core drives its request low for 64 cycles and starts a new
       transfer only while its synchronized acknowledge is low, so the "not
       configured" report always reaches the ring.
   * - ``ring_rst_n`` during a copy
     - A copy the core has seen completes from the kept shadow, and the ring
       stays busy until a fresh status shows no copy pending, so no update
       can change the shadow under it.
   * - ``ring_rst_n`` during a status transfer
     - The ring takes the transfer afresh. Its data is not trusted until a
       second transfer has been taken.
   * - ``map_tvalid`` while ``rst_n`` is in effect
     - ``map_tready`` is low and the beat waits. After release it is taken as
       beat 0 of a new load.
   * - A map load cut by ``rst_n``
     - If the DMA carries on, the remainder is taken as a new load and ends
       as a short map at its TLAST (map invalid, map error, points refused).
   * - ``rst_n`` during a sum packet
     - The packet stops without TLAST and is lost. The consumer must be
       reset with ``rst_n``.
   * - ``rst_n`` during a scan
     - The scan's queries are lost and no packet is sent for it. The next
       point starts a new scan.
