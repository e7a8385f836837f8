Graciosa-VRS specification
==========================

Graciosa-VRS (``vrs_slice``) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it turns the rasterizer's 4x4 coverage stamps into
coarse quads at the rate that the bin's fragment-density map and the draw state
choose, sends them to the shader cluster, takes the shaded quads back in any
order, and writes their fragments into an on-block tile memory in API order for
overlapping pixels. At bin end the tile memory is streamed to the resolve unit.
The block is one flat level in ASAP7 at 1.1 GHz with eleven SRAM macros. Its
sign-off status is stated in the project's README (Status). The ports and packet
formats are in the Graciosa-VRS interface document.

Bin geometry and coarse sizes
-----------------------------

A bin holds 2,048 pixels: 32 regions of 8x8 (8 across, 4 down) and 128 stamps
of 4x4 (16 across, 8 down). A coarse fragment is ``w`` x ``h`` fine pixels.
The supported sizes are 1x1, 1x2, 2x1, 2x2, 2x4, 4x2 and 4x4, written width
first. Sizes are carried as ``log2 w`` and ``log2 h``. A coarse quad is 2x2
coarse fragments, ``2w`` x ``2h`` fine pixels, aligned to its own size, so it
never crosses a region.

.. list-table::
   :header-rows: 1

   * - Rate
     - Quad (pixels)
     - Quads per stamp
     - Stamps per quad
     - Quads per full bin
     - Write cycles per quad
   * - 1x1
     - 2x2
     - 4
     - 1
     - 512
     - 1
   * - 1x2, 2x1
     - 2x4, 4x2
     - 2
     - 1
     - 256
     - 1
   * - 2x2
     - 4x4
     - 1
     - 1
     - 128
     - 2
   * - 2x4, 4x2
     - 4x8, 8x4
     -
     - 2
     - 64
     - 4
   * - 4x4
     - 8x8
     -
     - 4
     - 32
     - 8

Pipeline
--------

The pipeline runs west to east. All units run on ``core_clk`` except the AXI
side of the density fetch.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Command decoder
     - ``vrs_cmd_decoder``
     - Decodes the command stream into a queue of two bins (map address, clear,
       clear colour) and a queue of draw states
   * - Density fetch
     - ``vrs_density_fetch``, ``vrs_axi_reader``, ``vrs_async_fifo``
     - Reads each bin's map over AXI4 into the free half of the density buffer
   * - Density buffer
     - ``vrs_density_buffer``
     - One 256x32 SRAM, one 128-word half for each bin parity
   * - Rate selector
     - ``vrs_rate_selector``
     - Reads the stamp's region texel and chooses the coarse size
   * - Quad assembler
     - ``vrs_quad_assembler``
     - Splits stamps into quads or folds stamps into quads
   * - Ordering window
     - ``vrs_order_window``
     - Holds quads in flight, orders overlapping ones, picks one a cycle
   * - Shader interface
     - ``vrs_shader_if``
     - Both credit loops and the port registers on the north edge
   * - Result store
     - ``vrs_result_store``
     - Two 64x256 SRAMs holding shaded quads by tag
   * - Upsampler
     - ``vrs_upsampler``
     - Replicates fragments over fine pixels, eight pixels a cycle
   * - Tile memory
     - ``vrs_tile_memory``
     - Eight 256x64 banks holding the bin
   * - Store-out
     - ``vrs_store_out``
     - Streams the bin to the east port and runs the clear

Command decoding
----------------

Each of the ``cmd_`` and ``stamp_`` ports has a port register and one skid
register. The ready output is a register that stays high while at most one of
the two holds a word, so a word that arrives in the cycle in which ready falls
is never lost.

The decoder takes one word a cycle. A bin-begin packet is two words. It enters
the bin queue, whose two entries are indexed by bin parity: bins take parity 0,
1, 0 and so on from reset. A bin-begin packet waits in the decoder while both
entries are held. A draw-state packet enters a four-deep draw queue and waits
while that is full. An entry of the bin queue is held from its decode until the
end of that bin's store-out. Other opcodes are dropped.

Density fetch
-------------

When a bin enters the bin queue its map is fetched, one bin at a time in bin
order. The core side passes the address to the AXI side through a request
handshake. The AXI side issues one INCR burst of four 16-byte beats and pushes
each beat, with an error flag, into a four-deep asynchronous FIFO with Gray
pointers. The core side pops beats and writes each as four 32-bit words into
the bin's half of the density buffer. The map is complete when the fourth beat
has been written.

Density buffer word ``{parity, 3'b000, b, j}`` holds regions ``8b + 2j`` (bits
15:0) and ``8b + 2j + 1`` (bits 31:16), which is ``axi_rdata[32j + 31 : 32j]``
of beat ``b``. Each texel has R (horizontal density) in its low byte and G in
its high byte. An error beat writes 16'hFFFF for each of its texels.

The density buffer has one port. A rate-selector read and a fetch write in the
same cycle give the read, and the write waits. Every stamp reads its texel,
zero-coverage stamps included.

A beat is an error beat when ``axi_rresp[1]`` is set. The AXI side takes a
fetch request only when its reader is idle and the FIFO is open and empty, and
raises ``axi_arvalid`` and ``axi_rready`` together. The request and its
acknowledge are four-phase levels, and the map address is held from one request
to the next, so it is stable whenever the AXI side samples it.

Rate selection
--------------

A bin starts at the rate selector with its first stamp. The selector waits for
the bin's begin packet and for its map to be complete. At the start of a bin the
draw state is 1x1 with the keep operation. A first-of-draw stamp pops the next
draw state from the draw queue, waiting for it if the queue is empty.

For each stamp the selector reads the texel of region ``(sx / 2, sy / 2)`` and
converts each byte ``d`` to a size on its axis: ``log2`` size 0 when
``d >= 128``, 1 when ``64 <= d < 128``, and 2 below 64. The draw's size and the
density size are combined on each axis in ``log2`` units:

.. list-table::
   :header-rows: 1

   * - Operation
     - Result on each axis
   * - keep (0)
     - draw size
   * - replace (1)
     - density size
   * - min (2)
     - smaller of the two
   * - max (3)
     - larger of the two
   * - mul (4)
     - sum, limited to 2

A draw size field of 3 is taken as 2. The result is then clamped to the
supported sizes: 4x1 becomes 2x1 and 1x4 becomes 1x2.

Quad assembly
-------------

At 1x1, 1x2, 2x1 and 2x2 each stamp is split into the quads that it contains,
in raster order of their origins (1x1: top-left, top-right, bottom-left,
bottom-right; 2x1: top, bottom; 1x2: left, right; 2x2: the stamp itself). A quad
with no covered pixel is not sent.

At 2x4, 4x2 and 4x4 a quad spans two or four stamps. The assembler holds the
stamps of one region as partial quads, one for each quad position that the
region has (two at 2x4 and 4x2, one at 4x4). Position 0 is the left quad at
2x4, the top one at 4x2, and the only one at 4x4. Coverage of a stamp is merged
into its position's partial quad. The partial quads are flushed, position 0
first and only those with coverage, when a stamp arrives that starts a
primitive (first-of-primitive or first-of-draw bit), lies in another region, or
has another coarse size, and after a stamp with the last-of-bin bit has been
merged. A quad can therefore leave in more than one piece when its region's
stamps are not consecutive. Pieces of one quad have the same footprint, so the
ordering window writes them back in order.

A stamp's work runs in a fixed order: the flush of positions 0 and 1 that it
causes, its own split quads, its merge into a partial quad, then, for a stamp
with the last-of-bin bit, the flush of positions 0 and 1 and the bin-end marker.
The assembler sends at most one quad a cycle. A zero-coverage stamp chooses a
size and causes flushes like any other stamp, but adds no quad. A partial quad
takes its primitive identifier and draw index from the last stamp merged into
it.

Each quad carries its fine coverage (up to 64 bits, bit ``qy * 2w + qx`` for
pixel (qx, qy) of the quad) to the ordering window, and its coarse coverage,
primitive identifier, draw index and bin parity to the shader. After the last
quad of a bin the assembler sends a bin-end marker down the same path.

Ordering window
---------------

The window has ``WINDOW_DEPTH`` entries (32 to 64, a multiple of 8). An entry
is free, issued, returned or picked. It holds the quad's bin parity, footprint
(origin and size), fine coverage, result-store macro bit, a dependency row of
``WINDOW_DEPTH`` bits and a ready bit. The entry index is the tag.

Allocation takes the lowest-numbered free entry, and needs a quad credit. The
new quad's footprint is compared in that cycle with every entry that is issued
or returned, in the same bin. Two footprints overlap when their rectangles
intersect. Because both are aligned to powers of two, that is when the origins
agree in every bit above the larger of the two sizes, on each axis. Coverage is
not compared. The hits form the new entry's dependency row. An entry picked in
the same cycle is left out of the row.

A return writes the shaded data to the result store and marks the entry
returned. A return is matched only to an entry issued before the edge that
captured it, so a return on a tag that is not waiting (interface document,
Shaded returns) is dropped, the tag allocated at that same edge included.

The ready bit is a register, loaded at every edge. It is set for an entry
that is returned after the edge and whose dependency row was zero in the cycle
before the edge, with the row read before that cycle's pick clears its column.
A return to an entry whose row is zero therefore makes the entry ready at the
same edge that marks it returned. An entry whose last dependency is picked in
cycle ``n`` becomes ready at the end of cycle ``n + 1``. A row is written only
at allocation and afterwards only loses bits, so a ready entry always has a
zero row. The register keeps the OR of the row out of the path through the
pick.

A ready entry whose bin is the writeback bin (see Bins in flight) may be
picked. One such entry is picked each cycle in which the upsampler can take a
quad, round robin from the entry after the last one picked. The pick clears the
entry's column in every row, captures its payload, and frees the entry from the
next cycle. Since dependency rows only point at older entries, overlapping
quads are picked in the order in which they were allocated, and the path from
pick to bank write keeps that order.

A quad can therefore be picked no earlier than two cycles after the pick of
the last older quad that it overlaps. Behind a quad of two or more write
cycles the upsampler holds the next pick that long anyway. Behind a quad of
one write cycle (rates 1x1, 1x2 and 2x1) an overlapping quad loses one cycle,
so a run of such quads that each overlap the one before is picked every other
cycle.

A freed tag may be allocated again one cycle after its pick. Its old data is
read from the result store in that cycle, and the new data cannot be written
before the quad has been sent and returned, at least three cycles later.

Result store
------------

Two 64x256 macros, A and B, each hold word ``tag`` for every tag. A return is
written to the macro that the read of the same cycle does not use, or to A when
there is no read, and the entry records which. The pick reads the macro that
the entry recorded. A write and a read therefore proceed in every cycle, which
holds for any depth up to 64.

Writeback pipeline
------------------

The arrival edge of a return is the edge at which the ``ret_`` port register
captures it. Without bank conflicts or ordering stalls the first bank write
follows six edges later:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ``ret_`` port register
   * - 1
     - Result-store write; entry marked returned and ready
   * - 2
     - Pick register
   * - 3
     - Result-store read
   * - 4
     - Read-data register
   * - 5
     - Upsampler register
   * - 6
     - First bank write

The bound is eight edges. The two spare edges are kept for wire stages to the
far banks. Two RTL assertions hold it. One checks that a return whose entry has
a zero dependency row is ready in the cycle after its write. The other checks
that a return whose entry is then the only one that may be picked, with the
upsampler free, reaches its first bank write six edges after arrival.

Upsampler and tile memory
-------------------------

Pixel (x, y) of the bin lives in bank ``{x[2] ^ y[0], x[1] ^ y[1], x[0]}`` at
word ``{y[4:0], x[5:3]}``. Every aligned 2x2, 4x2, 2x4 and 8x1 group falls in
distinct banks, and one word address across all banks is an 8x1 row.

The upsampler writes one aligned group a cycle: the whole quad at 2x2, 2x4 and
4x2 pixels, and 4x2 blocks in raster order for larger quads (two for 4x4, four
for 4x8 and 8x4, eight for 8x8), left before right and top to bottom. Each covered pixel gets the data of its coarse
fragment. An uncovered pixel is not written. The pick is held off while the
upsampler works through a quad, so a quad of ``k`` write cycles lets the next
pick follow ``k`` cycles later.

Store-out and clear
-------------------

A bin's writeback ends when its bin-end marker has passed allocation, every
entry of its parity has been picked, and the writeback pipeline is empty.
Store-out then reads one row (one word of all eight banks) into one of two
512-bit row slots, only when a slot is empty, and sends each row as two beats.
With ``store_ready`` high a row is read every other cycle and one beat leaves
every cycle. ``store_ready`` only selects the hold or load of the port register,
and the rest of store-out works from a registered copy of it. The first beat
leaves four cycles after store-out starts. Store-out ends when beat 511 is
accepted. The writeback bin advances in the next cycle, and the next bin's first
pick can follow one cycle later.

When the next bin's begin packet has been decoded by the cycle in which
store-out starts and that bin asks for a clear, store-out writes the next bin's
clear colour into each row in the cycle after reading it. Such a clear costs no
time. Otherwise, when the next bin asks for a clear, a clear pass writes one
row a cycle across all eight banks (256 cycles) after store-out ends and before
the next bin's first pick. The first bin after a core reset always uses a clear
pass if it asks for a clear.

Bins in flight
--------------

At most two bins are in flight, one of each parity. The writeback bin starts as
bin 0 at reset and advances to the next bin when store-out ends. Quads of the
next bin are allocated and shaded while the current bin writes back and
streams out, but are not picked until the current bin's store-out and any clear
pass for the next bin have finished. A bin's parity, density half and clear
state are held until its store-out ends, and the rate selector does not start a
bin whose parity is still held. The sustained period of a cleared, fully
covered bin is therefore about 768 cycles: 256 of writes and 512 of store-out.

Throughput figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``drain_cycles``
     - For each back-to-back cleared, fully covered 2x2 bin after the first of
       the run: cycles from the later of its first accepted return and the
       previous bin's last store-out beat, to its own first store-out beat
     - 272
   * - ``quad_cycles``
     - A fully covered 1x1 bin without clear, first of its run: cycles from its
       first to its last quad sent, inclusive
     - 528

The bound on ``drain_cycles`` is 256 write cycles, eight edges of latency and
eight cycles to start store-out.

The window sends one quad a cycle up to a shader latency of
``WINDOW_DEPTH - 4`` cycles from ``quad_valid`` to ``ret_valid``.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each passes
through a two-flop synchronizer in its own domain, and the synchronized reset
clears the domain's control registers synchronously. In test mode the raw
resets are blocked by ``test_mode`` and the synchronizer flops are ordinary scan
flops, so scan controls the synchronized resets.

A core reset alone clears the core domain: both bins, the queues, the window,
the credit counters and store-out. The AXI side sees it through a synchronizer,
finishes its outstanding burst with ``axi_rready`` high, drops the beats and
takes no new fetch until the FIFO has been cleared by the handshake below.

An AXI reset alone clears the AXI domain. The core side sees it through a
synchronizer, drops the beats of an interrupted map and issues that fetch
again.

Either reset clears the asynchronous FIFO on both sides by a handshake, so that
no pointer is cleared while the other side may still use it. The side whose
domain was reset raises a flush request. The other side stops using the FIFO
(the AXI side after finishing its burst), clears its own pointer and raises an
acknowledge. On the acknowledge the requesting side clears its pointer and drops
the request, and on that drop the other side drops the acknowledge. Neither side
uses the FIFO until the handshake has ended and the synchronized pointers are
equal. A reset of both domains runs the same handshake from both sides.

The shader cluster is reset with the slice, and credit counters start at zero.
The end of the synchronized reset, the initial return credits and the window
for the cluster's release are given in the interface document (Reset and
credits).

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``axi_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk_g0`` to ``scan_clk_g3``
   * - capture
     - 1
     - 0
     - ``scan_clk_g0`` to ``scan_clk_g3``

Every flop belongs to one of four scan groups. In each group a clock
multiplexer passes ``core_clk`` (or ``axi_clk`` for the AXI domain, which is in
group 0) in functional mode and the group's scan clock in test mode. The
window entries are split over the groups in ranges so that the four groups
hold about the same number of flops: with ``WINDOW_DEPTH`` = D, entries below
D x 8 / 56 are in group 0, those below D x 25 / 56 in group 1, those below
D x 43 / 56 in group 2, and the rest in group 3 (8, 17, 18 and 13 entries at
depth 56). The other units are assigned whole:

.. list-table::
   :header-rows: 1

   * - Group
     - Units
   * - 0
     - window entries 0 to 7; command decoder, density fetch (both sides),
       rate selector, quad assembler, reset synchronizers
   * - 1
     - window entries 8 to 24; window control, shader interface, result store
   * - 2
     - window entries 25 to 42; upsampler, tile memory
   * - 3
     - window entries 43 to 55; store-out

Each group has four chains, ``scan_in[4g + 3 : 4g]`` to ``scan_out[4g + 3 :
4g]``, and no chain leaves its group, so shift needs no lockup latch. Paths
between groups exist only in capture, where the staggered edges give them at
least 1.25 ns. Every clock gate takes ``scan_en`` as its test enable. The SRAMs
are disabled whenever ``test_mode`` is 1.

Floorplan
---------

The outline is a 3:2 rectangle at 56% utilization measured on the routed block
(standard cells with taps, clock tree, repair and hold buffers; no fill or
decap) and macros over the core. It is fixed at RTL freeze from the first full
pass.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Place
     - Orientation
   * - ``fakeram_256x64`` (banks 0 to 3)
     - 4
     - 16.72 x 42.0
     - Row flush with the north-east corner
     - Pairs back to back, pins facing a shared channel: MY then R0
   * - ``fakeram_256x64`` (banks 4 to 7)
     - 4
     - 16.72 x 42.0
     - Row flush with the south-east corner
     - As above
   * - ``fakeram7_64x256`` (result store)
     - 2
     - 33.25 x 46.8
     - Flush with the north edge, west of the north bank row
     - MY then R0, pins facing one 28 um channel
   * - ``fakeram7_256x32`` (density buffer)
     - 1
     - 8.36 x 42.0
     - Flush with the south edge, west of centre, near the AXI pins
     - R0

Every fakeram pin lies on one long edge in M4, so every pin edge faces a
routing channel. Bank channels are at least 12 um wide and carry a hard
placement blockage, because rows under 14 um get no taps. The result-store
channel carries 512 read bits, 256 write bits and the controls, so it is 28 um
wide and open to cells: the ``ret_`` port register, the read multiplexer and the
SRAM hold buffers sit in it. The ``ret_`` pins enter over the macros on M5 and
M7. The band between the bank rows holds store-out and the upsampler's last
stage, with the ``store_`` pins on the east edge there. The ordering window sits
in the centre, south of the result store. The command decoder, rate selector and
quad assembler sit in the west, and the density fetch in the south-west by the
AXI pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Budget (input and output delay)
   * - west
     - ``cmd_``
     - 410 ps of 909
   * - west
     - ``stamp_``
     - 365 ps
   * - north
     - ``quad_``, ``ret_``
     - 455 ps
   * - east
     - ``store_``
     - 365 ps
   * - south
     - ``axi_``
     - 560 ps of 1,250
   * - south
     - clocks, resets, test
     - 40% of 5 ns in the test modes

Budgets count from the mean clock arrival at the registers. Minimum input and
output delays are 0. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded
with 5 fF.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over
the logic and macros (the macros' supply pins are on M4), M7 straps only for
the via stacks, and an M8 and M9 mesh. Bumps lie on a 50 um grid centred on the
die, VDD where the row and column indices sum to an even number and VSS
elsewhere. Static IR drop is at most 3% per rail at 1.25 times each mode's peak
power, which is 2.4% at the peak power itself.

Ordering model check
--------------------

The ordering rule of the window is checked with two Murphi models, run by
rumur through ``make model``. Both use a window of three entries, two bin
parities and a footprint space of two cells in x and one in y. A footprint is
one cell or both cells, so three quads can collide: a quad on the left cell, a
quad on both cells and a quad on the right cell. The allocation uses the
window's compare (origins agree above the larger size), and the checks use
rectangle intersection, so a fault in the compare rule is seen. Each quad
carries a ghost identity that the shader returns as its data, and a ghost age
order is kept between the entries in the window.

Models
^^^^^^

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - States
     - Time
   * - ``model/ordering_msg.m``
     - Allocation into any free entry, shader returns in any order, pick of any
       eligible entry, free after the pick, bin start, bin end and store-out
       end, each as a separate event
     - 422,845
     - 21 s
   * - ``model/ordering_cycle.m``
     - One rule firing per clock cycle: lowest-free allocation with the
       dependency row, the port return register, the result-store write and
       read on two macros, the ready bits, round-robin pick with the writeback
       throttle, free from the next cycle, bin start, bin end and store-out
     - 2,909,543
     - 272 s

Times are for three threads (``MODEL_THREADS=3``), while ``make model`` uses
four by default. ``make model`` fails on any error, on a cover that is not
reached and on a run longer than five minutes.

The message model picks any returned entry of the writeback bin whose row is
zero. The ready bit only delays such a pick, so every order that the window
can give is among those that the message model explores.

Both models check the following:

- Order. No quad is picked while an older quad of its bin that intersects it
  is still in the window.
- Bin barrier. No quad is picked while an older quad of another bin is in the
  window, and every dependency row names only older, intersecting quads of
  the same bin, and all of them.
- Ownership. A tag is not allocated while its previous quad is in the shader
  or unpicked, and every return is for an issued tag and its current quad.
- Data. The data picked for a tag is the data returned for the quad that holds
  the tag. In the cycle model, the read in the cycle after the pick finds that
  quad's data in the macro that the entry recorded, no write meets a read on
  the same macro, and no write lands on a word whose data has not been read.
- Ready. In the cycle model, an entry is ready only when it is returned and
  its row is zero, and a returned entry with a zero row is not ready only in
  the cycle after a pick.
- Deadlock. Rumur's deadlock detection is on in both models. Both hold as
  invariants that the oldest quad of the writeback bin has a zero row, and
  that a writeback bin whose quads have all returned can pick (in the cycle
  model, in every cycle that does not follow a pick). The message model also
  proves, as a rumur liveness property, that from every reachable state the
  window can drain and every bin can finish its store-out.

Each model must also reach the collisions that it is meant to show: a
three-quad chain whose youngest quad waits for a quad that it does not
overlap, and an overlapping quad of the next bin returned behind the barrier.
The cycle model must also reach an allocation that overlaps the same cycle's
pick, a tag allocated in the cycle after its pick, a pick while a result-store
write and read proceed, an eligible pick held by the throttle, and a returned
entry with a zero row that waits a cycle for its ready bit.

Results
^^^^^^^

Neither model finds a fault in the rules of this specification. Each check was
seen to fail on a copy of the model with a seeded fault:

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Model
     - Failure
     - Test case
   * - Compare above the smaller of the two sizes
     - message
     - Row incomplete after two allocations. With the row invariants removed,
       the small quad is picked before the large one.
     - ``ordering_size_compare``
   * - Row compared with issued entries only
     - message
     - Row incomplete when the new quad overlaps a returned, blocked quad
     - ``ordering_returned_dependency``
   * - Bin start ignores the held parity
     - message
     - A third bin shares parity 0 with a bin still in the window
     - ``ordering_third_bin_parity``
   * - Same-cycle picked entry left in the new row
     - cycle
     - The new quad depends on a free entry, after five cycles
     - ``ordering_same_cycle_pick``
   * - Picked tag allocated in its own pick cycle
     - cycle
     - The free at the end of the pick cycle drops the new quad, which is
       still in the shader
     - ``ordering_same_cycle_pick``
   * - Every return written to macro A
     - cycle
     - A write meets the read of the previous pick on macro A
     - ``ordering_result_store_macros``
   * - Ready bit set without the row
     - cycle
     - A ready entry with a dependency, after seven cycles. With the ready
       invariants removed, a younger quad returned first is picked ahead of
       the older quad that it overlaps, after eight cycles.
     - ``ordering_three_quad_chain``

The collisions that the models reach without a fault are kept as the test
cases ``ordering_three_quad_chain`` and ``ordering_next_bin_barrier``.

The old data of a reallocated tag is safe with a wide margin. The old word is
read in the cycle after the pick, while the earliest write of the new quad's
data is at the end of the fourth cycle after its allocation, and even then it
goes to the other macro when a read of the same cycle uses the first.

Decisions
^^^^^^^^^

The models rest on these points, which the rest of this specification does not
state:

- The bin-end marker takes one cycle on the allocation path and needs neither
  a free entry nor a quad credit.
- A bin starts when its first quad or its bin-end marker reaches allocation
  and its parity is free. An empty bin starts and ends in that cycle.
- The round-robin pointer starts after reset at entry ``WINDOW_DEPTH - 1``, so
  the first search starts at entry 0.
- The shader's minimum latency is two cycles from the cycle in which a quad is
  on ``quad_valid`` to the cycle in which its return is on ``ret_valid``.
  Allocation and ``quad_valid`` are registered at the same edge.
- The number of write cycles of a quad follows its footprint size. A one-cell
  quad stands for a quad at rate 2x1 (4x2 pixels, one write cycle) and a
  two-cell quad for one at rate 4x2 (8x4 pixels, four write cycles). With two
  cells every quad of a bin overlaps a two-cell quad, so a shorter hold would
  always end before the ready bits of the quads behind it are set, and the
  throttle would never hold a ready entry.
- A tag's ghost identity is kept only while the tag is in the window. A tag
  allocated in the cycle after its pick takes the opposite identity to the
  one that the pending read expects, and any other allocation takes identity
  0, which keeps free entries alike.
- The writeback pipeline is empty, for the end of a bin's writeback, when no
  pick is waiting for its read and the throttle count is zero. The stages after
  the read are of fixed length and are not modelled.
- A return is accepted into the port register in any cycle. Return and quad
  credits are not modelled, since the window and the shader's own order bound
  what is in flight.

What is left out
^^^^^^^^^^^^^^^^

The window has three entries, not 32 to 64, and the footprint space has two
cells, so the rules are checked for every interleaving at that size only.
Coverage is not modelled, since the compare ignores it. The clear pass and the
store-out are one event (message model) or one state of any length (cycle
model). Credits, resets, the upsampler's bank writes and the stages after the
result-store read are not modelled. The message model with four entries
explores 27,998,449 states and needs about 18 minutes, so it is kept at three.
The cycle model carries no liveness property, because with it the run exceeded
five minutes (about 200 s of liveness proof after about 120 s of search).
Progress in the cycle model rests on the two invariants above and on the
deadlock detection.
