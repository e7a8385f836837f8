Graciosa-VRS verification
=========================

The top-level testbench ``vrs_slice_tb`` drives ``vrs_slice`` only through its
ports and checks every transfer against the reference model. The model reads
the same commands, stamps and density maps as the testbench and gives the
coarse quads in the order in which they must leave and the store-out of every
bin. The testbench owns all timing: pacing, back-pressure, shader latency and
return order, resets and their placement. Results that depend on timing are
therefore never in the expected files, only results that the specification
fixes. The directed cases of the ``ordering`` and ``reset_corners`` runs need a
fixed order of events, which their vector files carry as return scripts and
holds (see Reference model and vectors).

Testbench
---------

The testbench holds one agent per interface. Every agent drives its inputs and
samples the slice's outputs at the falling edge of its clock, so a handshake
seen there is the one that the next rising edge completes.

.. list-table::
   :header-rows: 1

   * - Agent
     - Behaviour
   * - Command source
     - Sends the run's command words on ``cmd_``, with optional random gaps.
       Valid is held until the word is taken.
   * - Stamp source
     - Sends the run's stamps on ``stamp_``, with optional gaps or a fixed
       spacing between stamps.
   * - Shader cluster
     - Takes quads against its quad credits, holds them for a latency of at
       least two cycles, and returns them against its return credits in the
       order that the run chooses (oldest first, random, or newest first in
       batches of three).
   * - Store-out sink
     - Drives ``store_ready``, high or with random stalls, and checks every
       accepted beat.
   * - AXI slave
     - Serves the density maps as single INCR bursts of four beats, with
       optional random ``axi_arready`` and ``axi_rvalid`` gaps and the error
       responses that the vectors give.

The core clock takes its period from ``+period_ns``. The AXI clock runs at
1.25 ns from an offset of 0.311 ns, so its edges drift against the core edges.
Scan inputs and ``scan_en`` are held at 0. ``test_mode`` is 0 except in the
``test_mode`` run, where the four group clocks run as one 5 ns clock (see Test
mode).

The cluster is reset with the slice. Its release lies within eight cycles of
the release of ``core_rst_n`` (the ``credit_skew`` run uses both signs), and
its 16 initial quad credits start 16 to 19 cycles after its own release. It
gives one quad credit back for every quad that it takes. The shader data of a
quad is a fixed function of ``quad_data[63:6]`` and the fragment index, so the
model predicts the store-out without knowing tags:

.. code-block:: none

   fragment f of a quad = mix64({key, f}), key = quad_data[63:6]
   mix64(v): z = v + 9E3779B97F4A7C15
             z = (z ^ (z >> 30)) * BF58476D1CE4E5B9
             z = (z ^ (z >> 27)) * 94D049BB133111EB
             result = z ^ (z >> 31)

All arithmetic is modulo 2^64. Every random choice of the testbench comes from
its own generator, seeded by the run's name and ``+seed``, so a run repeats
exactly on RTL and on netlists whatever their initial state.

Checks
------

These checks are active in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Quads
     - Every quad equals the model's next quad in every field but the tag. No
       quad is sent without a quad credit, and no tag is sent again while the
       cluster holds it.
   * - Allocation
     - No tag is sent while a lower tag is free. A tag is free when it has not
       been sent since the last core reset, or when the bin of its last quad
       has begun to stream out. A tag is not sent again before the fourth cycle
       after the cycle in which its return was on ``ret_valid``, since the
       entry is picked two cycles after that at the earliest and is free from
       the cycle after its pick.
   * - Bins in flight
     - No quad of bin ``n + 2`` of a stretch is sent before the last store-out
       beat of bin ``n``, which holds the same parity.
   * - Store-out
     - Every beat equals the model's beat in every pixel that the bin cleared
       or wrote since the last core reset. ``store_last`` is high on beat 511
       only.
   * - Return credits
     - After each reset the first eight ``ret_credit`` pulses come in
       consecutive cycles, the first 16 to 24 cycles after the release of
       ``core_rst_n`` and never while the cluster is in reset. The cluster
       never holds more than eight credits, and holds all eight at the end.
   * - Core reset
     - From the third rising edge of ``core_clk`` after ``core_rst_n`` falls
       (at power-up, after time 0) until it rises, ``cmd_ready``,
       ``stamp_ready``, ``quad_valid``, ``ret_credit`` and ``store_valid`` are
       low. Both ``cmd_ready`` and ``stamp_ready`` are high within seven
       cycles of the release.
   * - AXI reset
     - From the third rising edge of ``axi_clk`` after ``axi_rst_n`` falls
       (at power-up, after time 0), ``axi_arvalid`` and ``axi_rready`` are
       low.
   * - AXI read
     - ``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are 3, 4 and 1 in every
       cycle out of reset. A read address stays valid and unchanged until it is
       taken, names a density map of the run, and is never taken while a burst
       is outstanding.
   * - Read order
     - Read addresses follow the maps of the stretch's bins in bin order. An
       address may repeat the one before it only once, and only when an AXI
       reset came between them. A read taken while ``core_rst_n`` is low is not
       checked, since the AXI side may take a request that it saw before the
       core reset reached it.
   * - Window stalls
     - Only where the vectors hold returns until a stall (see Window sweep).
       The window counts as full when the slice has sent no quad for 32 cycles
       while it holds a quad credit and the cluster holds quads that wait for a
       stall. At the first stall of a stretch the cluster holds every quad in
       the window, and that number must be a depth that the specification
       allows (32 to 64, a multiple of 8). Every later stall must find the
       cluster holding that same number.
   * - Progress
     - A run fails when no transfer happens on any port for 4,000 core cycles,
       or when it passes 120,000 cycles.

The testbench holds ``cmd_valid`` and ``stamp_valid`` low for the first four
rising edges of a core reset, because a transfer taken before the synchronized
reset reaches the port is lost by definition. From then on both are held high
with the first word of the next stretch of traffic, so the first transfer after
the reset falls in the first cycle in which the slice is ready.

A run passes when its last line is ``BENCH PASS``. Every failure prints a line
starting ``BENCH FAIL`` with the time, the core cycle and the expected and seen
values, and the run stops after eight failures (``+max_errors=N`` changes
this). A failed assertion of the RTL stops the simulation at once, so that run
ends without ``BENCH PASS``.

Runs
----

Each run is one entry of the bench's plusargs in ``design.json`` and reads
``tb/vectors/NAME.txt`` (``NAME_SEED.txt`` when ``+seed`` is given).

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Checks beyond the common ones
   * - ``workload``
     - Five back-to-back cleared, fully covered bins at 2x2. The cluster holds
       each bin's quads until the previous bin's store-out has ended, then
       returns one a cycle. ``store_ready`` is always high.
     - ``drain_cycles`` at most 272; the power window
   * - ``quad_cycles``
     - A fully covered 1x1 bin without clear, first after reset, then a
       cleared bin of overlapping triangles. Returns after two or three cycles.
     - ``quad_cycles`` at most 528
   * - ``latency``
     - Three cleared bins at 1x1, 2x1 and 1x2 with ten non-overlapping quads
       each, one stamp every 41 cycles, and a bin's stamps only after the
       previous bin's store-out. Returns after two cycles.
     - ``latency_cycles`` and ``credit_cycles`` are printed
   * - ``random`` (seeds 1 and 2)
     - Ten bins each of one to four draws, every draw size, combiner codes 0
       to 7, density maps with texels in all three bands and on the band edges,
       error responses (SLVERR and DECERR) in every other map, overlapping
       triangles, cleared and uncleared bins. Gaps on ``cmd_`` and ``stamp_``,
       ``store_ready`` stalls, a slow AXI slave, out-of-order returns after 2 to
       40 cycles, and stray returns.
     - At least one stray return, which must be dropped with its credit given
       back
   * - ``core_reset``
     - A core reset with the cluster holding half of a bin's quads and the next
       map's burst stopped after two beats, a second one with store-out at beat
       256 and the next bin's quads held, then a full 2x1 bin and an uncleared
       bin after it. Then five short resets 0 to 4 cycles after a return, each
       followed by a cleared bin, and a full 2x2 bin and an uncleared bin after
       the last (see Returns across a reset).
     - Old beats of the interrupted burst never reach a later map. Every short
       reset falls at its planned cycle with three quads held.
   * - ``axi_reset``
     - Seven bins. An AXI reset is placed in each map's fetch: after beat 2,
       after beat 3, and 0, 1, 2, 3 and 5 AXI cycles after beat 4.
     - Every planned reset takes place; the core ports see no difference
   * - ``bins``
     - The first bin after reset cleared with one small triangle, alternating
       clear colours, empty bins with and without clear and with replayed
       draws, zero-coverage draws between draws of other sizes, a full 2x2
       bin followed by an empty bin and a bin over its right half, and
       rectangles at 4x4, 2x4 and 4x2 whose stamps come in raster order and
       end the bin on partial regions.
     -
   * - ``credit_skew``
     - Four resets with the cluster released 8, -8, 5 and -3 cycles from the
       slice, each followed by a fully covered 1x1 bin without clear. Then a
       reset after which the cluster gives quad credits one at a time, and four
       cleared bins of one quad each, three of them with a stray return on the
       tag of the waiting quad (see Stray returns at allocation).
     - The slice sends exactly 16 quads on the 16 initial credits while the
       cluster gives none back, the cluster holds eight return credits when
       idle, and the remaining 496 quads leave within 520 cycles of the
       credits being given back. Each single-credit quad leaves on tag 0 at the
       cycle that the first of the four bins measured, and every stray's
       credit is back before the quad's own return.
   * - ``ordering``
     - Ten groups of three quads of sizes 1x1, 2x2 and 4x4 on one origin,
       returned newest first; 48 primitives on one stamp with returns after
       two cycles, so picks and allocations meet and freed tags are allocated
       again at once; mixed sizes with random returns after two or three
       cycles. Then the cases of the ordering model check (see Ordering cases),
       a bin whose first stamp comes before its own commands, the window
       sweep, and a chain of 16 quads on one footprint (see Overlap chain).
     - Every scripted return takes place at its cycle; tags of the same-cycle
       pick bins as lowest-free allocation gives them; the window stalls;
       ``overlap_chain_cycles`` and ``overlap_chain_quads`` are printed
   * - ``reset_corners``
     - A core reset with a map burst one beat in, an AXI reset while a fetch is
       requested, an AXI reset after a read address is taken, nine short AXI
       resets while fetches are requested, and a core reset with nothing in
       flight, with fully covered and small bins between them (see Reset
       corners).
     - All eleven planned AXI resets take place; the initial credits after the
       idle reset are counted exactly
   * - ``test_mode``
     - Reset and initial credits in functional mode, then two bins of draws at
       every size under the keep operation, with the slice clocked by the group
       clocks (see Test mode). Returns after 2 to 6 cycles in random order.
     - Pixels are not checked, since the SRAMs are disabled

Ordering cases
--------------

Each test case of the ordering model check (Graciosa-VRS specification,
Ordering model check) is one or more bins of the ``ordering`` run, from bin 3
on, over a map of full density. Quads are named by their order in the bin, not by tag, and the shader
data is the bench's usual function of the quad, with four different fragments,
where the cases give one colour per tag. Bank writes are not visible at the
ports, so the write order that a case states is checked through the pixels
that store-out gives.

.. list-table::
   :header-rows: 1

   * - Case
     - Bins
     - Reproduction
   * - ``ordering_three_quad_chain``
     - 3, 4
     - As written. Bin 4 returns A 20 cycles after B. Pixel (0,0) holding B
       shows A before B, and pixel (2,0) holding C shows B before C, so C is
       written after A.
   * - ``ordering_size_compare``
     - 5, 6
     - As written, with the small quad off the large quad's origin and on it.
   * - ``ordering_returned_dependency``
     - 7
     - As written. C's stamp is offered four cycles after B's return, when B
       has been marked returned.
   * - ``ordering_result_store_macros``
     - 8
     - As written. The macro that each write uses is not visible; the data of
       all eight quads is checked through store-out.
   * - ``ordering_next_bin_barrier``
     - 9, 10
     - As written.
   * - ``ordering_third_bin_parity``
     - 11 to 13
     - A is returned 2,000 cycles after it is sent. The port and skid registers
       take up to two command words, so acceptance of bin 13's begin packet is
       not checked. The Bins in flight check holds C back instead.
   * - ``ordering_same_cycle_pick``
     - 21 to 29
     - One bin for each gap G from 0 to 8. The bins are not cleared, and the
       first stamp of each waits until the bin before has streamed out, so that
       no clear pass or barrier delays a pick. Tags are predicted from the
       writeback pipeline: a quad returned in cycle ``r`` is picked in cycle
       ``max(r + 2, p + 2)``, where ``p`` is the pick of the quad before, and
       its tag is free from the cycle after. The run fails unless some
       allocation falls in the pick cycle of the quad before and some in the
       cycle after.

Bins 14 to 16 cover a third bin whose first stamp arrives before its own
commands. Bin 14 is a fully covered 2x2 bin and bin 15 is empty. The begin
packet and draw state of bin 16, which selects sizes from a banded map by
replace, are held until its first stamp has been taken and bin 14 has streamed
out. Its first stamp therefore waits, first while bin 14 holds parity 0 and
then for its own begin packet and map. The run fails if that stamp was not
taken before bin 14's store-out ended.

Bins 17 to 20 extend the overlap cases to every entry from 0 to 31, which any
``WINDOW_DEPTH`` holds. Each bin starts with an empty window, once the bin
before has streamed out. Sixteen quads at rates 1x1, 2x2 and 4x4, each in a
region of its own, are overlapped by sixteen newer quads of the same
footprints, which are returned first, newest first, and then the older ones.
In bins 17 and 19 the older quads take entries 0 to 15. In bins 18 and 20
sixteen fillers take entries 0 to 15 and are returned and freed before the
newer quads come, so the older quads sit in entries 16 to 31. Bins 19 and 20
invert every origin bit of bins 17 and 18. A dependency that the compare of any
of these entries misses lets a newer quad be overwritten by an older one.

Window sweep
------------

Bin 30 of the ``ordering`` run checks the opposite fault, a dependency
that the compare finds where the footprints do not overlap. Such a dependency
leaves the store-out unchanged and shows only as a quad that is returned but
kept in the window, so the bin is checked through the window's occupancy. All
quads are at 1x1, one quad per stamp. The bin is divided into 32 blocks of 8x8
pixels, each with two anchor quads in opposite corners. The four neighbours of
an anchor are the quads one and two quad positions (2 and 4 pixels) away from
it in x and in y. Each neighbour differs from its anchor in exactly one origin
bit, so it lies just outside the anchor's footprint on that axis, and no two
quads of the bin overlap.

.. list-table::
   :header-rows: 1

   * - Quads
     - Held until
     - Purpose
   * - 64 fillers
     - Stall 0
     - Fill the empty window. The stall gives its depth.
   * - Anchor 0, its four neighbours
     - Stall 1 (anchor)
     - The anchor's entry is freed at stall 1 for the neighbours of the last
       anchor that fits.
   * - Anchors 1 to 63, four neighbours after each
     - Stall 2 (anchors)
     - The neighbours are returned after two cycles. Each is compared with
       every held anchor, among them its own.
   * - Anchor 64, without neighbours
     - Stall 2
     - Lets a window of 64 entries stall a second time.

The anchor that follows the last one that fits takes the entry of anchor 0
after stall 1 and gives stall 2. Fillers and anchors that come after the stall
that releases them are returned after two cycles. At stall 1 the window holds
the first ``WINDOW_DEPTH`` anchors, one in each entry. The neighbours of every
anchor but the last were allocated while it was held, and those of the last
are allocated after stall 1, so the compare of every entry has met all four
neighbours of a held anchor. A neighbour that the
compare of any entry wrongly finds overlapping stays in the window until its
anchor leaves, so stall 1 or stall 2 comes with one quad fewer held by the
cluster than the depth, and the Window stalls check fails.

Overlap chain
-------------

The last three bins of the ``ordering`` run (31 to 33) measure the pick rate
of quads that each overlap the one before (Graciosa-VRS specification,
Ordering window). All three are uncleared 1x1 bins over a map of full density,
with one quad per stamp and one primitive per quad. The first stamp of each
bin waits until eight cycles after the bin before has streamed out, and the
later stamps follow without gaps. The cluster returns every quad two cycles
after it is sent, oldest first, and neither ``store_ready`` nor the AXI slave
stalls.

.. list-table::
   :header-rows: 1

   * - Bin
     - Quads
   * - 31
     - One quad
   * - 32
     - Sixteen quads in a row, none overlapping another
   * - 33
     - Sixteen quads on one footprint. The first 13 cover all four pixels,
       and the last three cover pixels 1 to 3, 2 and 3, and 3 alone, so that
       pixel ``i`` (at ``i mod 2``, ``i / 2`` in the footprint) keeps quad
       ``12 + i``.

Picks are not visible at the ports. The first quad of each bin overlaps no
older quad, so it is picked a fixed number of cycles after its arrival edge
(Graciosa-VRS specification, Writeback pipeline), and store-out of a bin starts
a fixed number of cycles after its last pick. The
cycles from a bin's first accepted return to its first store-out beat, less
the same count for bin 31, plus one, are therefore the cycles from the bin's
first pick to its last, inclusive. That is 16 for bin 32 at one pick a cycle.
The run prints it for bin 32 as a plain line and for bin 33 as
``overlap_chain_cycles``, with the length of the chain as
``overlap_chain_quads``. No bound applies, so neither figure fails the run.
The run fails when bin 31 does not hold exactly one quad, when bin 33 does not
hold at least 16 quads on one 1x1 footprint, or when bin 32 does not hold as
many quads as bin 33, each on a footprint of its own. The store-out of bin 33
checks the data of its last four quads and the order of its last five.

Sign-off allows a bench twelve runs, which the bench already has, so the chain
is part of the ``ordering`` run rather than a run of its own.

Reset corners
-------------

The ``reset_corners`` run uses maps whose four beats select different sizes
under the replace operation, from each other and from every other map of the
run, so that a stale or reordered beat changes the quads.

.. list-table::
   :header-rows: 1

   * - Corner
     - Placement
     - Traffic after it
   * - Core reset, AXI burst in flight
     - The burst of bin 1's map is held after beat 0 and the core reset is
       asserted. The rest of the burst is held until 40 cycles after the
       release, so the next fetch is requested while the old burst is open.
     - A fully covered bin over a new map, a 2x2 bin
   * - AXI reset, fetch requested
     - Bin 2's begin packet is held until bin 1 has streamed out. The AXI reset
       is asserted at the first AXI falling edge after its second word is
       taken. The run fails if ``axi_arvalid`` for that map was seen before.
     - Bin 2, fully covered, fetched again
   * - AXI reset, read address taken
     - Bin 3's begin packet is held in the same way. The AXI reset is asserted
       at the first AXI falling edge after its read address is taken, before
       any beat.
     - Bin 3, fully covered, fetched again
   * - Short AXI resets, fetch requested
     - Bins 4 to 12 each have one triangle at replace over a map of their own.
       Each begin packet is held until 16 to 24 cycles after the bin before has
       streamed out, one cycle more from bin to bin, so that the resets meet
       the fetch requests at different phases of the two clocks. An AXI reset
       of three AXI edges is asserted 0, 1 or 2 AXI cycles (in turn) after the
       first AXI falling edge that follows the second word of the packet.
     - The same bin, fetched again
   * - Core reset, idle
     - 64 cycles after the last bin has streamed out.
     - A fully covered 2x2 bin, with the initial credits counted as in
       ``credit_skew``

The other AXI resets of the testbench hold ``axi_rst_n`` low for six AXI edges.
Three edges is the shortest reset after which the AXI outputs are low (the AXI
reset check), so that the slave and the slice are in reset together. The short
resets can end
before the core side has answered the flush request, while the request for the
map may still be seen on the AXI side. The Read order check fails if the AXI
side takes that request before the flush handshake has ended, because the map
is then read a second time after the handshake.

After each core reset the first command and stamp are offered from the first
cycle in which the slice is ready. After each AXI reset ``axi_arready`` is high
from the first AXI cycle.

Returns across a reset
----------------------

After an idle reset, the ``core_reset`` run cuts a return's writeback short
with five core resets. The segment before each of them holds a cleared bin of
mixed sizes and then a bin of one fully covered 1x1 stamp, which is held until
the cleared bin has streamed out. Its four quads therefore take tags 0 to 3.
The cluster returns the first quad two cycles after the last one is sent and
holds the other three. ``core_rst_n`` falls 0, 1, 2, 3 or 4 cycles after the
falling edge at which the return was driven, so its first low rising edge
comes that many cycles after the return's arrival edge. It stays low for
three rising edges, the shortest reset allowed (Graciosa-VRS interface, Reset
and credits). The cleared bin of the next segment then checks the initial
credits, the quads and the store-out after the reset. The last segment, after
the reset at 4 cycles, holds a full 2x2 bin and an uncleared bin.

The RTL's writeback assertions compare samples from up to five cycles back,
and the reset must not trip them. A latency assertion that compares a write
and a pick sampled before the reset with the cleared pipeline after it fails
about two cycles after the release of the resets at 0 and 1 cycles.

Stray returns at allocation
---------------------------

A return whose tag is not waiting is dropped with its credit given back
(Graciosa-VRS interface, Shaded returns). A tag waits from the cycle in which
its quad is on ``quad_valid``, and allocation and ``quad_valid`` are registered
at the same edge, so a return captured at that edge belongs to no quad. The
last segment of the ``credit_skew`` run places stray returns around that edge.

After the reset that starts the segment, the cluster holds back its initial
quad credits. The segment holds four cleared bins, each of one stamp with
coverage 0x0033 (one 1x1 quad), and each bin's stamp is held until the bin
before has streamed out. Once the bin's stamp has been taken, its map read and
64 more cycles have passed, the cluster gives one quad credit. The quad has
been waiting at allocation for it and takes tag 0, since the window is empty.
The first bin measures the cycles from that credit to the quad on
``quad_valid``. In the other three bins a stray return on tag 0 is driven 3, 2
and 1 cycles before the quad is on ``quad_valid``, taken from that count, and
the run fails if the quad then leaves in another cycle or with another tag. The
stray at 1 cycle is captured at the edge that allocates tag 0. The cluster
returns each quad 40 cycles after it is sent. Stray data differs from the
shader data, so the store-out check finds the stray's fragments if the slice
took it for the quad's return, and the cluster must hold all eight return
credits in the cycle before the quad's own return. A window that takes a return
captured at its tag's allocation edge as the quad's own streams out the stray's
fragments in the bin with the stray at 1 cycle.

Sign-off allows a bench twelve runs, so both cases are segments of existing
runs rather than runs of their own.

Test mode
---------

The ``test_mode`` run checks that in test mode the slice runs from the group
clocks, every group from its own, with the AXI side in group 0.
The reset ports are blocked in test mode, so the run starts in functional mode:
both resets, the initial return credits and the initial quad credits. Commands
and stamps are held meanwhile. At a falling edge of ``core_clk`` at which
``axi_clk`` is also low, ``test_mode`` rises with ``scan_en`` at 0, and
``scan_clk_g0`` to ``scan_clk_g3`` then run together at 5 ns. ``core_clk`` and
``axi_clk`` keep running, so a clock multiplexer that passes them in test mode
makes the slice see edges that the agents do not. Every agent, the AXI slave
included, follows the group clock from then on.

The group clocks run in phase rather than at the staggered edges of the capture
mode, because with staggered edges a path into a later group takes its data in
the same cycle, and functional traffic would not follow the specification.
Since the SRAMs are disabled in test mode, the density texels read back are
unknown, so the draws use the keep operation, and the store-out pixels are not
checked (the vectors give every beat a mask of 0). Every other check holds:
quads in every field but the tag, allocation, credits, the number of beats and
``store_last``, and the AXI reads.

Figures
-------

Cycle counts are taken between the core edges that complete the transfers
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``drain_cycles``
     - ``workload``
     - Worst over bins 1 to 4 of the cycles from the later of the bin's first
       accepted return and the previous bin's last store-out beat to the
       bin's first store-out beat
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``workload``
     - Bin 3's steady writeback: eight cycles after its first return to eight
       cycles before its first store-out beat
   * - ``quad_cycles``
     - ``quad_cycles``
     - First to last quad of bin 0, inclusive
   * - ``latency_cycles``
     - ``latency``
     - Worst over the bins of the cycles from the last return to the first
       store-out beat. It bounds the writeback latency of the last quad plus
       the start of store-out, since the bank write itself is not visible at
       the ports.
   * - ``credit_cycles``
     - ``latency``
     - Worst cycles from a return's arrival edge to its ``ret_credit`` pulse
   * - ``overlap_chain_cycles``
     - ``ordering``
     - Bin 33's cycles from its first pick to its last, inclusive, taken as
       the cycles from its first accepted return to its first store-out beat
       less those of bin 31, plus one (see Overlap chain)
   * - ``overlap_chain_quads``
     - ``ordering``
     - Quads of bin 33, all on one footprint

Reference model and vectors
---------------------------

``model/vrs_model.py`` follows the specification from the command stream to
the tile memory: it decodes bin-begin and draw-state packets, reads each
region's texel (full density for an error beat), selects and clamps the coarse
size, splits and folds stamps into quads with the flush rules of the quad
assembler, and applies the quads to the tile in allocation order. Since
overlapping quads are written back in that order and non-overlapping ones
touch different pixels, this order gives the only correct tile. A pixel that no
clear or quad has written since the last core reset is unknown and is masked
from the comparison. ``model/test_vrs_model.py`` holds its unit tests
(``make model-test``).

A folded quad that is flushed by the first stamp of the next draw keeps the
draw index and primitive of its own stamps. A stamp without coverage follows
the same flush rules as any other stamp and produces no quad.

``model/gen_vectors.py`` builds every run from fixed seeds and writes
``tb/vectors/`` (``make vectors``). ``make vectors-check`` regenerates the
files and fails on any difference from the committed ones. Each file is a
list of lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields (hexadecimal)
   * - ``map``
     - Byte address, response codes of the four beats (two bits each, beat 0
       lowest), four 128-bit beats
   * - ``seg``
     - Start of a stretch of traffic after a core reset
   * - ``cmd``
     - Command word
   * - ``stamp``
     - Stamp word
   * - ``quad``
     - Bin within the stretch, ``quad_data[63:6]``
   * - ``bin``
     - Clear flag, number of quads, map address; followed by 512 ``beat``
       lines
   * - ``beat``
     - Mask of the pixels to check (bit ``i`` for pixel ``i``), 64-bit digest
   * - ``ret``
     - Quad within the segment, anchor, delay in cycles. The quad is returned
       at the delay after its anchor: the return before it in the script (0),
       its own sending (1) or the sending of its bin's last quad (2). A quad in
       a script is returned only by it.
   * - ``hold``
     - Kind (0 command, 1 stamp, 2 return), index within the segment, event,
       argument, delay. The command or stamp is not offered, or the quad not
       returned, before the delay has passed after the event: the return of
       quad ``argument`` (0), the acceptance of stamp ``argument`` (1), the last
       store-out beat of bin ``argument`` (2), the sending of quad
       ``argument`` (3) or window stall ``argument`` of the segment (4). An
       item with several holds waits for all of them.
   * - ``tags``
     - Bin whose tags are checked against lowest-free allocation
   * - ``end``
     - End of the file

The digest of a beat starts at 0 and is replaced, for each pixel ``i`` from 0
to 3, by ``mix64(digest ^ pixel)``, where an unchecked pixel counts as 0. A
failing beat is located by its bin, beat, row and columns in the failure line,
and the model gives the expected pixels of any beat.

Scan shift simulation
---------------------

``make scan-shift`` shifts a pseudo-random pattern through all sixteen chains
of a gate-level netlist at once. It runs by default on the routed netlist
``6_final.v`` of the flow's results, and ``SCAN_NETLIST`` names another. The
chains are always those of the hand-off description ``6_final_scan.txt``
(Graciosa-VRS integration, Scan chain description), which the target
writes afresh from the final database before each run, so the simulation and
the description handed to the top level cannot differ. The cells are the kit's
Verilog models. The kit models only its RVT cells, so the LVT and SLVT cells
get copies of the RVT modules under their own names. The macros are the kit's
fakeram models and the project's model of the result-store macro. The
simulator is Icarus Verilog, four-state and without timing.

Verilator is not used, because it mishandles the kit's flop models, which are
sequential UDPs. In Verilator 5.046 a value passes through a whole
eight-flop shift register of ``SDFHx1`` cells in one clock edge, and on a
placed netlist every chain mismatched.

The bench holds ``test_mode`` and ``scan_en`` at their shift values from the
description (both 1) and the functional clocks and both resets low. The group
clocks run at 5 ns with rising edges at 0, 1.25, 2.5 and 3.75 ns, and the check
fails when the description's clock records give other waveforms. Each chain is fed its own 32-bit xorshift stream, so no two
chains carry the same bits. A group's inputs change and its outputs are
sampled 0.625 ns after the group's rising edge, when no clock has an edge.
After edge ``n`` the output of a chain of length ``L`` and parity ``P`` must be
input bit ``n - L + 1``, inverted when ``P`` is 1. Lengths, parities and ports
come from the description only. The run lasts for the longest chain plus 128
cycles, so every chain is compared over at least 129 cycles after it has
filled, and each chain is reported on its own line.

The check fails on any of these:

* a description line that does not parse, a missing format, header, control,
  mode, clock or ``end`` record, a chain that is missing or described twice, a
  group other than the chain index divided by four, a port outside the
  chain's group, a parity other than the inversions modulo 2, or a flop line
  out of position;
* a flop of the netlist that is in no chain, a flop of the description that
  is not in the netlist, or a flop that is another cell in the netlist;
* a cell without a model, or a build or simulation that does not finish;
* any compared output bit that differs from the expected bit or is unknown;
* ``scan_en`` changing less than one group period (5 ns) before a rising
  edge of any group clock. The shift constraints give the paths from
  ``scan_en`` to the clock gates two group periods for setup, and this
  assertion is what they rest on. The bench sets ``scan_en`` once, 5 ns
  before the first edge, so it covers the bench's own protocol only.

The models have zero delay. Where a flop's clock passes through more cells than
the path from the flop before it in the chain, simulation can let a bit
through early. That shows as a mismatch, never as a pass.

``make scan-shift-test`` cuts chain 6 (``SCAN_CUT_CHAIN``) in a copy of the
netlist by tying the scan input of its middle flop low, and gives chain 12
(``SCAN_FLIP_CHAIN``) one inversion too many in a copy of the description
(``tests/cases/scan_chain_cut.py``). The test passes only when chains 6 and 12
fail and the other fourteen pass. It also requires the check to reject a
description without chain 9 and one in which the parity of chain 3 does not
parse, and a shift in which ``scan_en`` is set 1 ns before the first edge
(``--scan-en-late 1``). The copies and all outputs are kept in
``$(CHECKS_WORK)/scan-shift-test``.

Four-state reset simulation
---------------------------

``make reset-x`` checks in Icarus Verilog 13 that no control output of
``vrs_slice`` is unknown after reset. It runs on the RTL. The RTL compiles
with ``-g2012 -gsupported-assertions``, which leaves out its two concurrent
assertions (the writeback latency in ``vrs_back`` and the ready bit in
``vrs_order_window``). Icarus also ignores ``unique`` on case statements and
makes some ``always_comb`` blocks sensitive to whole vectors, which changes no
value. The kit's fakeram models do not
parse in Icarus, so they are read without their specify blocks, which hold
only zero delays and timing checks. ``RESET_X_NETLIST`` runs the same bench on
a netlist instead (for example ``1_2_yosys.v``) with the kit's cell models.
In the RTL and the synthesized netlist ``scan_out`` is tied low, and the chains
exist only from placement on, so the functional-mode values of ``scan_out``
are checked only with ``RESET_X_NETLIST`` set to a placed or routed netlist.

The bench runs in functional mode with the core clock at 0.909 ns and the AXI
clock at 1.25 ns from an offset of 0.311 ns. Every input is held at 0, so a
register whose enable comes from a ready or credit input keeps whatever it
holds. Both resets are low from time 0, and each is released at a falling edge
of its own clock after 16 rising edges. The run ends 600 core cycles after the
release of ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Sampled
   * - ``cmd_ready``, ``stamp_ready``, ``quad_valid``, ``ret_credit``,
       ``store_valid``, ``store_last``, ``scan_out[15:0]``
     - At every falling edge of ``core_clk`` from the fourth rising edge on
   * - ``axi_arvalid``, ``axi_rready``
     - At every falling edge of ``axi_clk`` from the fourth rising edge on

By the fourth rising edge the reset synchronizer has asserted (two edges) and
the registers behind the ports have been cleared (one edge). The check fails
on any X or Z at a sample, on fewer samples than the run should give, and on a
build or simulation that does not finish.

``make reset-x-test`` applies ``tests/cases/reset_x_store_valid.patch`` to a
copy of the RTL, which removes the reset of the ``store_valid`` register, and
requires the check to fail on ``store_valid``.

Limits
------

The eight-edge writeback latency is held by the RTL assertions, not by the
testbench. Exact tags are checked only in the same-cycle pick bins and the
single-credit bins of the ``credit_skew`` run, and elsewhere only the bounds of
the Allocation check apply. Whether the core side
has seen the fetch acknowledge when the AXI reset after a taken read address is
asserted cannot be seen at the ports. The order of pointer clears in the FIFO
flush handshake cannot be shown with the equal synchronizer delays of
simulation. Scan shift is covered by its own simulation, and the ``test_mode``
run clocks functional traffic through the capture configuration only with the
group clocks in phase. Tags are never assumed to be below a given
``WINDOW_DEPTH``, and the window sweep takes the depth from the first stall.

Surviving mutants
-----------------

The first mutant run of the sign-off (default draw) left three survivors. Each
is now answered by a test.

.. list-table::
   :header-rows: 1

   * - Mutant (number in the draw)
     - What it changes at the ports
     - Test that catches it
   * - ``vrs_clock_mux``: the group 0 scan clock stuck at 1 at the AXI side's
       multiplexer (9)
     - In test mode the AXI side has no clock, so no density map is read
     - ``test_mode`` run, which stops on the Progress check
   * - ``vrs_order_window``: the new quad taken as wider than 2 pixels in the
       compare of entry 25 (30)
     - A quad one position from the quad in entry 25 in x depends on it and is
       kept in the window after its return. The store-out is unchanged.
     - Window sweep of the ``ordering`` run (Window stalls check), which covers
       the width and height terms of every entry
   * - ``vrs_async_fifo``: the AXI side's own flush request and acknowledge
       left out of its flush (107)
     - After an AXI reset that ends before the core side's acknowledge, the
       AXI side reopens the FIFO early and reads a requested map during the
       handshake, and then again after it
     - Short AXI resets of the ``reset_corners`` run (Read order check)

Only the request half of the 107 mutant is visible. Its acknowledge half opens
the AXI side one AXI cycle early at the end of a handshake after a core reset,
but the AXI side cannot take a fetch then, because the core side raises a new
request only after its own side has reopened, and a request from before the
core reset disappears at the AXI edge at which the flush request arrives.
