Graciosa-VRS interface
======================

This document gives everything that is visible at the ports of ``vrs_slice``
and the rules that a neighbour or a testbench must follow. The behaviour behind
the ports is in the Graciosa-VRS specification, which this document
follows in its terms.

Ports
-----

All functional ports are on ``core_clk`` except the AXI4 read port, which is on
``axi_clk``. Every functional input is captured in a register at the port
(a ``ready`` input may also select the hold or load of the output register it
belongs to), and every functional output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 0.909 ns (1.1 GHz)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI fabric clock, 1.25 ns (800 MHz), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low, synchronized inside
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low, synchronized inside
   * - ``scan_clk_g0`` .. ``scan_clk_g3``
     - in
     - 1 each
     -
     - Scan group clocks, 5 ns, rising edges at 0, 1.25, 2.5 and 3.75 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the scan group clocks, blocks the raw resets and disables the SRAMs
   * - ``scan_en``
     - in
     - 1
     - group
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - group
     - Chain inputs, chain ``c`` in group ``c / 4``
   * - ``scan_out``
     - out
     - 16
     - group
     - Chain outputs
   * - ``cmd_valid``
     - in
     - 1
     - core
     - Command word valid
   * - ``cmd_ready``
     - out
     - 1
     - core
     - Command word accepted when both are high at a rising edge
   * - ``cmd_data``
     - in
     - 64
     - core
     - Command word (see Command stream)
   * - ``stamp_valid``
     - in
     - 1
     - core
     - Stamp valid
   * - ``stamp_ready``
     - out
     - 1
     - core
     - Stamp accepted when both are high
   * - ``stamp_data``
     - in
     - 48
     - core
     - Stamp (see Stamps)
   * - ``quad_valid``
     - out
     - 1
     - core
     - One coarse quad in this cycle; needs a quad credit
   * - ``quad_data``
     - out
     - 64
     - core
     - Coarse quad (see Coarse quads)
   * - ``quad_credit``
     - in
     - 1
     - core
     - One quad credit from the shader cluster each cycle it is high
   * - ``ret_valid``
     - in
     - 1
     - core
     - One shaded return in this cycle; needs a return credit
   * - ``ret_tag``
     - in
     - 6
     - core
     - Tag of the quad that this return belongs to
   * - ``ret_data``
     - in
     - 256
     - core
     - Four RGBA16F fragments (see Shaded returns)
   * - ``ret_credit``
     - out
     - 1
     - core
     - One return credit to the shader cluster each cycle it is high
   * - ``store_valid``
     - out
     - 1
     - core
     - Store-out beat valid
   * - ``store_ready``
     - in
     - 1
     - core
     - Beat accepted when both are high
   * - ``store_data``
     - out
     - 256
     - core
     - Four pixels of one 8x1 row (see Store-out)
   * - ``store_last``
     - out
     - 1
     - core
     - Last beat of the bin (beat 511)
   * - ``axi_arvalid``
     - out
     - 1
     - axi
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - axi
     - Read address accepted
   * - ``axi_araddr``
     - out
     - 32
     - axi
     - Byte address of the density map, as given in the bin-begin packet
   * - ``axi_arlen``
     - out
     - 8
     - axi
     - Always 3 (four beats)
   * - ``axi_arsize``
     - out
     - 3
     - axi
     - Always 4 (16 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - axi
     - Always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - axi
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - axi
     - Read data accepted
   * - ``axi_rdata``
     - in
     - 128
     - axi
     - Read data beat
   * - ``axi_rresp``
     - in
     - 2
     - axi
     - Response; SLVERR (2) and DECERR (3) mark an error beat
   * - ``axi_rlast``
     - in
     - 1
     - axi
     - Last beat of the burst

The fixed AXI attributes (``axi_arlen``, ``axi_arsize``, ``axi_arburst``) are
driven by tie cells. The slice has at most one read burst outstanding, so it
drives no ID and accepts read data in order.

Command stream
--------------

Commands are 64-bit words on ``cmd_data``. Bits 63:60 hold the opcode.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Packet
     - Opcode
     - Fields
   * - Bin begin, word 0
     - 1
     - [31:0] density map byte address (64-byte aligned), [32] clear
   * - Bin begin, word 1
     - any
     - [63:0] clear colour, RGBA16F: R in [15:0], G [31:16], B [47:32], A [63:48]
   * - Draw state
     - 2
     - [1:0] log2 of the draw's fragment width, [3:2] log2 of its height,
       [6:4] combiner operation
   * - Other
     - 0, 3 to 15
     - Ignored

The word after a bin-begin word 0 is always taken as its clear colour, whatever
its opcode bits say, and is ignored when the clear bit is 0. Combiner
operations are 0 keep, 1 replace, 2 min, 3 max and 4 mul; codes 5 to 7 act as
keep. Fields that the table does not name are ignored.

Each bin's commands are its bin-begin packet followed by the draw states of the
draws that the bin replays, in draw order. Draw state does not carry over from
one bin to the next.

Stamps
------

A stamp is a 4x4-pixel block of one primitive in one bin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Coverage, bit ``4 * py + px`` for pixel (px, py) of the stamp
   * - [19:16]
     - Stamp column ``sx`` (0 to 15); the stamp's pixels have x from ``4 * sx``
   * - [22:20]
     - Stamp row ``sy`` (0 to 7)
   * - [23]
     - First stamp of a primitive
   * - [24]
     - First stamp of a draw (also starts a primitive)
   * - [25]
     - Last stamp of the bin
   * - [47:26]
     - Primitive identifier, the same on every stamp of a primitive, passed
       to the shader unchanged

The stamp stream and the command stream must agree. Every draw-state packet of a
bin is matched by exactly one stamp with the first-of-draw bit, in the same
order. A draw that covers no pixel still sends that stamp, with zero coverage.
Every bin ends with exactly one stamp with the last-of-bin bit. An empty bin is
thus one stamp with zero coverage and the last bit, or, if the bin replays
draws, one zero-coverage first-of-draw stamp for each draw, the last of them
also carrying the last bit. A stamp with zero coverage produces no quad.

Coarse quads
------------

One quad leaves on ``quad_data`` in each cycle in which ``quad_valid`` is high.
The slice sends a quad only while it holds a quad credit, and spends one credit
on each quad.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [5:0]
     - Tag, the ordering-window entry; the return must carry it
   * - [11:6]
     - Quad origin x in fine pixels, aligned to the quad width
   * - [16:12]
     - Quad origin y in fine pixels, aligned to the quad height
   * - [18:17]
     - log2 of the coarse fragment width ``w``
   * - [20:19]
     - log2 of the coarse fragment height ``h``
   * - [24:21]
     - Coarse coverage, bit ``2 * fy + fx`` set when any fine pixel of
       fragment (fx, fy) is covered
   * - [25]
     - Bin parity
   * - [47:26]
     - Primitive identifier of the stamps that made the quad
   * - [63:48]
     - Draw index within the bin, counted modulo 65,536 from 0 at the bin's
       first first-of-draw stamp; 65,535 before it

Shaded returns
--------------

A return carries the four fragments of one quad. Fragment ``2 * fy + fx`` is in
``ret_data[64 * f + 63 : 64 * f]``, RGBA16F with R in the low 16 bits. The slice
does not interpret the colour. The data of an uncovered fragment is ignored.
Returns may come in any order. A return whose tag is not waiting for its return
is dropped, and its credit is still given back, in the same cycle as for a
return that is written. A tag is waiting from the cycle in which its quad is on
``quad_valid`` until its return.

The shader cluster sends a return only while it holds a return credit. The
slice gives a credit back with a pulse on ``ret_credit`` in the cycle after it
has written the return to the result store.

Store-out
---------

At the end of each bin the slice sends the whole 64x32 bin as 512 beats of four
pixels each, in raster order. Beat ``2 * r + b`` carries pixels
``x = 8 * (r mod 8) + 4 * b + i`` and ``y = r / 8`` for ``i`` = 0 to 3, pixel
``i`` in ``store_data[64 * i + 63 : 64 * i]``. ``store_last`` is high on beat
511 only. Pixels that the bin neither cleared nor wrote hold what the tile
memory held before the bin: the previous bin's result, or unknown data after a
core reset.

Density map
-----------

The density map of a bin is 64 bytes at the bin-begin address, read as one
INCR burst of four 16-byte beats. Region ``r = 8 * ry + rx`` (8x8 pixels, rx 0
to 7, ry 0 to 3) has its R8G8 texel at bytes ``2r`` (R, horizontal density) and
``2r + 1`` (G, vertical density). An error beat (``axi_rresp`` of 2 or 3) gives
its eight texels full density (255, 255).

Reset and credits
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome at the ports
   * - ``core_rst_n`` low
     - Within three core cycles ``cmd_ready``, ``stamp_ready``, ``quad_valid``,
       ``ret_credit`` and ``store_valid`` are low, and stay low while the reset
       is asserted. Bins, quads, returns and store-out in flight are dropped.
       The quad credit counter is cleared. The AXI side finishes the outstanding
       burst with ``axi_rready`` high and drops its beats. A fetch requested
       before the reset can still start its burst up to the second rising edge
       of ``axi_clk`` after the third core edge that samples ``core_rst_n``
       low, and that burst is finished and dropped in the same way.
   * - ``core_rst_n`` released
     - The synchronized reset ends at the second rising edge of ``core_clk``
       that samples ``core_rst_n`` high. The first cycle after it ends at the
       next rising edge. ``cmd_ready`` and ``stamp_ready`` are high from the
       second cycle after it, and a quad credit counts from the first. The
       eight initial return credits are pulsed on ``ret_credit`` in eight
       consecutive cycles, the first in the 16th cycle after it.
   * - ``axi_rst_n`` low
     - Within three AXI cycles ``axi_arvalid`` and ``axi_rready`` are low. The
       core side drops the beats of an interrupted map.
   * - ``axi_rst_n`` released
     - The core side issues the interrupted fetch again. Nothing is lost on the
       core ports.

The shader cluster is reset by ``core_rst_n`` with the slice. Its own reset
release must lie within eight core cycles of the slice's, before or after, and
it sends its initial quad credits no earlier than 16 cycles after its own
release. A receiver then always counts the first credit that it is sent.
A transfer that a port accepts between the assertion of a reset and the
synchronized reset reaching the port logic (at most three cycles) is lost with
the rest of that domain's state.

Each reset must be held low for at least three rising edges of its own clock,
with that clock running, because the reset synchronizers sample the raw reset
and a shorter pulse can be missed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Return and pick on one tag
     - Cannot meet. A tag is picked only after its return has been written, and
       a second return on a tag that is returned or picked is dropped.
   * - Result-store write and read in one cycle
     - Both proceed. The write goes to the macro that the read does not use.
   * - Allocation and pick in one cycle
     - Both proceed. The picked entry is left out of the new entry's
       dependency row, and its tag can be allocated again from the next cycle.
   * - Two returned entries ready to pick
     - One is picked, round robin from the entry after the last one picked. The
       order between quads that do not overlap is free.
   * - Fetch write and rate-selector read on the density buffer
     - The read proceeds and the write waits one cycle.
   * - Writeback against store-out and clear
     - Never in one cycle. A bin's writeback, its store-out and the next bin's
       clear pass use the banks one after the other.
   * - Command at a bin boundary
     - A bin-begin packet is accepted while fewer than two bins are held; the
       third waits until the oldest bin's store-out ends.
   * - Stamp at a bin boundary
     - The first stamp of a bin waits until that bin's begin packet has been
       decoded and its density map fetched, and until its parity is free.
   * - Credits across a reset
     - Counters start at zero; credits sent before a receiver's reset ends are
       lost, which the release window above rules out.
