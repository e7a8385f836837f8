Graciosa-VRS floorplan
======================

The slice is one flat block, 220.32 x 146.88 um, with its core inset by 0.54 um
on every side. Eleven SRAM macros sit on the north, east and south edges, where
their pin edges face routing channels, and the standard cells fill the west,
the centre and the band between the two bank rows. The data flow runs west to
east: commands and stamps enter on the west edge, quads leave and shaded
returns arrive on the north edge over the result store, and the tile memory
streams out on the east edge. The AXI read port, clocks, resets and test pins
are on the south edge.

Outline
-------

The outline is a 3:2 rectangle sized for 56% utilization on the routed block,
where utilization counts standard cells (taps, clock tree, repair and hold
buffers included, fill and decap excluded) and macros over the core. It is
derived from the trial synthesis of the full RTL at ``WINDOW_DEPTH`` 56 (the
synthesis report of the flow's synthesis stage; see the run records).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Synthesized standard cells
     - 47,915 cells, 6,852 um2
     - Synthesis report: 15,933 um2 chip area less 9,081 um2 of macros
   * - Flops
     - 12,509 (3,648 um2)
     - Synthesis report
   * - Scan flops
     - +912 um2
     - 12,509 x (0.3645 - 0.2916) um2, SDFHx1 against DFFHQNx1
   * - Growth to the routed block
     - 15% of 7,764 um2, 1,165 um2
     - Estimate for placement repair, clock tree, hold buffers and taps
   * - Standard cells, routed
     - 8,928 um2
     - Estimate
   * - Macros
     - 9,081 um2
     - 8 x 16.72 x 42.0, 2 x 33.25 x 46.8 and 8.36 x 42.0 um
   * - Core at 56%
     - 32,160 um2
     - (8,928 + 9,081) / 0.56

At RTL freeze the outline was fixed from the routed block of the frozen RTL
(run 21) at 223.56 x 149.04 um (33,319 um2, 548 core rows). Releases 1.0.1 and
1.1 were built on it. Release 1.1 took much of the hold buffering back, so its
routed block (run 31) filled 54.04% of that core. The slice is placed six
times on the chip, so release 1.2 moves to the smallest 3:2 outline that the
same cells fill to between 55.5% and 56%.

A legal outline is exactly 3:2, its core is inset by the 0.54 um margin on
every side, and the core is a whole number of 0.27 um rows high and a whole
number of 0.054 um sites wide. For a core of n rows the die is 0.27 (n + 4) um
high and 1.5 times that wide, so its core width, 0.405 n + 0.54 um, is whole
sites only for even n. The outline therefore steps by two rows, 0.54 um in
height and 0.81 um in width, or about 0.41 points of utilization at this size.
The tracks of every layer start at the die origin, so each layer's grid is the
same on any of these dies. The band of 55.5% to 56% is wider than one step, so
some legal outline always lands in it, and where two do the smaller is taken.
``make targets`` checks all of this on the routed block. With release 1.1's
routed area (8,706.4 um2 of standard cells with taps and 9,081.0 um2 of
macros, run 31) the legal outlines near the band are:

.. list-table::
   :header-rows: 1

   * - Core rows
     - Die (um)
     - Die area (um2)
     - Core area (um2)
     - Utilization at release 1.1's area
   * - 536
     - 218.70 x 145.80
     - 31,886.5
     - 31,494.0
     - 56.48%
   * - 538
     - 219.51 x 146.34
     - 32,123.1
     - 31,729.1
     - 56.06%
   * - 540
     - 220.32 x 146.88
     - 32,360.6
     - 31,965.2
     - 55.65%
   * - 542
     - 221.13 x 147.42
     - 32,599.0
     - 32,202.1
     - 55.24%
   * - 548 (releases 1.0.1 and 1.1)
     - 223.56 x 149.04
     - 33,319.4
     - 32,918.1
     - 54.04%

The 540-row outline is the only one in the band. It is also whole tracks of
M1 to M6 wide (6,120 of 0.036 um), which the 538-row outline is not. The cells
move with the outline, so each floorplan trial is judged by ``make targets``
on its global-route database, and the outline would move one step before the
detailed route if the area left the band (run 33). The die is 220.32 x 146.88
um (32,361 um2, 2.9% below release 1.1) and the core 219.24 x 145.8 um
(31,965 um2, 540 rows of 4,060 sites). The locked die-area goal of sign-off
(at most 33,320 um2) is a ceiling and still holds.

Macros
------

Macros are found by their master and placed by script, flush with the core
edges. The eight tile banks are taken in order of their instance names (bank 0
to 7), and the result-store macros as A then B.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Place
     - Orientation
   * - ``fakeram_256x64``
     - Tile banks 0 to 3
     - North bank row, east edge flush with the north-east corner of the core
     - MY, R0, MY, R0 from west to east
   * - ``fakeram_256x64``
     - Tile banks 4 to 7
     - South bank row, flush with the south-east corner
     - MY, R0, MY, R0
   * - ``fakeram7_64x256``
     - Result store A and B
     - Flush with the north edge, B against the back of bank 0
     - A MY, B R0
   * - ``fakeram7_256x32``
     - Density buffer
     - Flush with the south-west corner of the core
     - MY

A fakeram has all of its signal pins on its west edge in M4, so MY turns them
to the east. Each bank row is two pairs (MY then R0) whose pins face a shared
channel, and the pairs meet back to back. A row is therefore 4 x 16.72 + 2 x 12
= 90.88 um wide. The result store occupies 2 x 33.25 + 28 = 94.5 um west of the
north bank row.

The density buffer sits in the south-west corner, mirrored so that its pins
face east to the fetch logic and the AXI pins beside it. Up to release 1.1 it
stood on the south edge at x = 80 um, where it split the logic below the
ordering window in two. The global route of run 31 left the 20 um squares
west of it and between it and the south bank row at 0 to 33% local
utilization, while the band above it (y = 41 to 61 um) read 61 to 68%. In the
corner it takes room that the cells did not use, it lies 20 to 40 um from the
rate selector that reads it, and the fetch logic and the window's lower part
meet without a macro between them. On the smaller outline this plan gave the
shortest wire and the best setup at global route of the three trials of run
33. The placed utilization is held between 50% and 56% (see Placement), which
leaves room for the clock tree and the hold buffers that come after
placement.

Channels
--------

Every bank channel is 12 um wide. A bank has 139 signal pins on its 42 um edge,
so a channel carries 278 pins, which enter from the channel mouth on M3, M5 and
M7 (333, 250 and 187 vertical tracks in 12 um). The channels carry a hard
placement blockage, and their rows are removed before tap insertion because a
row that short would hold no tap.

The result-store channel is 28 um wide and open to cells. It carries 512 read
bits, 256 write bits and 18 controls to the macros, and the 265-bit return bus
from the ``ret_`` pins above. The ``ret_`` port register, the read
multiplexer and the SRAM hold buffers are placed in it. Its mouth (28 um) has
777 M3, 583 M5 and 437 M7 vertical tracks, less the power straps. The global
route after placement reports the demand across the mouth.

Pins
----

Pins are placed by interface along the die edges, on M4 and M6 on the west and
east edges and on M5 and M7 on the north and south edges. Regions keep 2 um
from the corners and from the macros named below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Region
   * - West
     - ``cmd_``
     - Upper half
   * - West
     - ``stamp_``
     - Lower half
   * - North
     - ``ret_``
     - Over the result store (A west edge to B east edge)
   * - North
     - ``quad_``
     - West of the result store
   * - East
     - ``store_``
     - Between the two bank rows
   * - South
     - ``axi_`` (read address and read data)
     - 60 um east of the density buffer (``AXI_PIN_SPAN``)
   * - South
     - Clocks, resets, ``test_mode``, ``scan_``
     - Between the AXI pins and the south bank row

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Rails on the rows
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps over logic and macros; vias to the macros' M4 supply bars
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps over logic and macros
   * - M7
     - Vertical
     - 0.544
     - 6.25
     - Via stacks from M6 to M8 only
   * - M8
     - Horizontal
     - 1.9
     - 6.25
     - Mesh
   * - M9
     - Vertical
     - 1.9
     - 6.25
     - Mesh, block supply pins

Each entry from M7 up is a VDD and VSS pair, the M8 and M9 straps 1.2 um
apart. One pair is centred on every bump row and column and the rest repeat
every eighth of the bump pitch, and only the pairs that fit whole inside the
core are built: a pair whose strap ran past the core top met the north pins
on M7 (run 23). ``pdngen`` reads ``-offset`` as the first strap's centre
line. The M7 stacks are centred under the M9 straps. The M6 to M7 vias use a
cut pitch of 0.34 x 0.08 um and the M8 to M9 vias 0.114 um, because the
default arrays break the via spacing rules. The mesh at 12.5 um and the M7
stacks at 25 um left 3.45% of static drop at sign-off on run 21's block; at
6.25 um run 23's routed block read 0.99% on VDD and 1.15% on VSS.

The bumps are on a 50 um grid centred on the die, at least 8 um (half a pad)
from its edge: five columns at x = 10.16 to 210.16 um and three rows at y =
23.44 to 123.44 um (on the 548-row outline of releases 1.0.1 and 1.1 they
were at x = 11.78 and y = 24.52 um onwards). Bump (i, j) is VDD where i + j is even, which gives 8 VDD
and 7 VSS bumps. At an estimated 1.6 W/mm2 the block draws about 52 mW, or
about 9 mA at 0.7 V for each VDD bump (12 mA at 1.25 times the peak). A 16 um
pad covers two M9 straps of its own net, and the M8 straps under it carry
the current across the block. M8 and M9 are within the 2 um maximum width.
Sign-off's IR sources are three points along each M9 strap that lies whole
under a pad (``flow/bump_sources.py`` prints them from the floorplan).

Static IR check
^^^^^^^^^^^^^^^

The project's own IR check (``make ir``) solves the static drop on VDD and the
rise on VSS with OpenROAD's PDNSim in the func, shift and capture modes. Each
rail may move by at most the specification's 3% of 0.7 V (21 mV) at 1.25
times the mode's peak power. The grid is fed only at the bumps, and the
sources are the ones that sign-off gets: ``flow/bump_sources.py`` builds the
bump grid from the die outline and the bump pitch of ``flow/config.mk``, and
feeds each bump at three points along every M9 strap of its net that lies
whole under its 16 um pad, each point a square as wide as the strap (1.9
um). A bump whose pad covers no strap of its net fails
the check, because the solver would otherwise move the source to the nearest
node without a warning. Layer resistance is the platform's, with M8 and M9 at
8.4 and 8.9 ohm/um from the final report's settings (0.336 and 0.356 ohm per
square at the 40 nm reference width).

Before the modes are solved, every supply pin of every instance must be on a
supply net of its own kind. PDNSim leaves out the current of a cell whose pin
is on no net, so a database with such cells fails the check, which names
them. A cell added after ``global_connect`` is the usual cause.

Cell power comes from OpenSTA with the typical Liberty views at 0.7 V, on the
SPEF beside a routed database (extracted in the check's own session when there
is none) or on a placement estimate otherwise. The stated SRAM power replaces
the macros' Liberty figures, and every instance's power, SRAMs included, is
scaled by 1.25. Since the SRAM figures rest on typical-only models, every IR
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - func (mW)
     - shift and capture (mW)
   * - ``fakeram_256x64`` (tile bank)
     - 1.2
     - 0.05
   * - ``fakeram7_64x256`` (result store)
     - 2.0
     - 0.05
   * - ``fakeram7_256x32`` (density buffer)
     - 0.8
     - 0.05

The activity is set at the start points below and propagated through the
logic by OpenSTA.

.. list-table::
   :header-rows: 1

   * - Mode
     - Start points
     - Activity
   * - func
     - Registers, SRAM outputs, clock gate enables, inputs
     - Each bit's own toggle rate and time high in the bench's workload run
       over its peak window
   * - func
     - Clocks
     - Full rate, gated by the enables above
   * - shift
     - Register outputs, ``scan_in``
     - 0.5 transitions per 5 ns shift cycle, duty 0.5
   * - shift
     - Other inputs, SRAM outputs
     - Static
   * - capture
     - Register outputs, data inputs
     - 0.5 transitions per 5 ns capture cycle, duty 0.5
   * - capture
     - Resets, SRAM outputs
     - Static
   * - shift, capture
     - Scan clocks
     - Full rate, every clock gate open

The func activity comes from the workload run (``+test=workload``) on the RTL.
The bench is built with Verilator under a top of its own
(``checks/ir_trace.sv``) that dumps the slice's signals from
``peak_start_ns`` to ``peak_end_ns`` of the run, the steady writeback stretch
that sign-off's power and ir checks also use (2379.3 to 2605.6 ns, about 249
core cycles). The check compares both ends with the window in
``signoff/vrs_slice.toml`` and fails when they differ by more than 0.1 ns.
Synthesis keeps each register's RTL name in front of the cell type that it
appends, and the SRAMs and clock gates are instantiated in the RTL under
their own names, so almost every start point finds its bit in the dump. The
few registers that synthesis renamed take the mean rate of the others. The
kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR a write into the
stored word, so that run uses ``checks/ir_sram_models.sv`` instead, with the
write behaviour of the macros. The dump is of the RTL and not of the final
netlist, so the activity of the logic between the registers is OpenSTA's
estimate, and glitches are not counted.

The shift activity is the specification's random-pattern shift through every
chain. In capture the registers hold random patterns and every data input
changes at random, with ``scan_en`` low. Case analysis does not reach
OpenSTA's activity, so ``test_mode`` and ``scan_en`` are given the mode's
values as static inputs. OpenSTA's propagation through the AO22 clock
multiplexers keeps only about a quarter of the core clock's rate, so each
multiplexer is analysed as a buffer from the input that carries the mode's
clock, in a copy of the database that is never written. The check fails if a
multiplexed clock still toggles below its full rate. On a placed database
there is no clock tree, so each clock multiplexer drives all of its sinks
directly, and the figures of a placed database say little about the routed
block.

The report (``build/checks/ir/ir_report.txt``) gives, for each mode, the
activity used, the power, and for each rail the worst drop with its cell and
location. A drop map of each mode and rail (``ir_MODE_NET.png``) shows the
worst drop in every 2 um square on a fixed scale from 0 to 21 mV, with the
bump pads of the rail's net. ``make reports-ir`` writes the same report for
the hand-off into ``build/flow/reports-handoff/ir`` and adds sign-off's own
func figure (``ir_drop_pct`` of its ``ir`` check, limit 2.4% in the peak
window) from the sign-off run folder ``SIGNOFF_OUT``
(``build/signoff/vrs_slice`` by default). A folder without that figure is
reported as ABSENT and fails. ``CHECKS_DB`` selects the database for both
targets.

``make ir-test`` runs the check on three bad inputs and expects each to fail:
one bump of each net (func), the full grid with the south-east VDD bump moved
16 um east past the die edge, where its pad covers no VDD strap (shift), and a
copy of the database in which one register's VDD pin is on no net
(``tests/cases/ir_unpowered.tcl``), whose cell the report must name.

Placement
---------

The placement density is 0.56 of the free area. Placed utilization, over the
core with taps and macros, is held to 50% to 56% by the floorplan check. The
low end would leave the routed block well under 56%, and the high end leaves
nothing for the clock tree and hold buffers.

Hand-off views
--------------

``make views`` writes the views that chip integration takes from the final
database into ``views/`` under the flow's work folder (``build/flow/views``
by default). It depends on the GDS stage, so a clean checkout builds the whole
flow first, and no view is committed. Every view is named after the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``vrs_slice.gds``
     - Copy of the flow's ``6_final.gds``, the file that sign-off judges
   * - Abstract
     - ``vrs_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then ``flow/views_lef.py``
   * - Timing models
     - ``vrs_slice_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model`` in func, one OpenROAD session for each corner
   * - Netlist
     - ``vrs_slice.v``
     - ``write_verilog -remove_cells`` with the flow's physical-only masters
       (taps, fill and decaps), as for ``6_final.v``
   * - Netlist with physical cells
     - ``vrs_slice_physical.v``
     - ``write_verilog -include_pwr_gnd``: every instance and its supply pins
   * - Parasitics
     - ``vrs_slice.spef``
     - Copy of the final stage's ``6_final.spef``
   * - Constraints
     - ``vrs_slice_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``write_sdc`` after the mode's SDC is read as sign-off reads it

The abstract holds the outline, every signal pin with its layer and shape at
the die edge, the supply pins and the obstructions. The writer puts one
obstruction over the whole block on every layer that holds a shape, which
includes the implant layers and M9, where the VDD and VSS straps are.
``flow/views_lef.py`` keeps the obstructions on the routing layers below the
layer of the supply pins (M1 to M8, since M8 carries the block's own straps)
and drops the rest, so VDD and VSS are the M9 straps on which the bumps land,
each a pin shape. The obstructions also cover the signal pins, as the writer
leaves them.

The timing models are written for func: the corner's libraries, the final
database and its SPEF, then ``constraints/func.sdc`` with the tree built, in
the order of sign-off's session for one mode and corner. SS takes the flow's slow library list, FF its fast list and TT
the platform's typical list, with the SRAMs' typical-only Liberty at every
corner, so the models' paths through the macros are estimates. Each corner
has an OpenROAD session of its own: with SS and FF in one session, the FF
model took the SS delays and voltage (``store_valid`` 573 ps after
``core_clk``, where FF alone gives 337 ps). The models carry the block's clock
insertion delay as clock-tree path arcs, so a parent must time them with
propagated clocks. VDD and VSS appear in them as plain inputs without arcs, as
the writer leaves them.

The mode SDC files source ``constraints/common.tcl`` and the sign-off helper
that places each port budget at the mean clock arrival of the registers. The
constraint views are what OpenSTA holds after reading them at SS on the final
SPEF, written flat: each budget names the register clock pin nearest the SS
mean. Times are in ps and capacitances in fF, the units of the kit's Liberty.
Sign-off picks that register again at each corner, and ``make views`` prints
how far the SS pick lies from the TT and FF means in func.

The flow extracts one RC corner, since the kit has one rule set, and sign-off
uses the same parasitics at SS, TT and FF. The GDS is the same for every build
of one database: KLayout stamps the time of writing into the library record
and into every cell record, and the GDS stage zeroes those dates afterwards
(``flow/gds_timestamps.py``), as the writer's own ``gds2_write_timestamps``
option would leave them.

Read-back
^^^^^^^^^

Every view is read back in an OpenROAD session of its own, and the step fails
on an error, on a warning that is not accepted below, or on a figure that
differs from the final database (``flow/views_read.tcl``,
``flow/views_check.py``).

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Requires
   * - Library
     - Technology LEF, abstract, the three timing models
     - A block of the database's size; one pin for each port with its
       direction; VDD and VSS only on the top strap layer, one shape for each
       strap; obstructions on exactly the routing layers below; every port in
       every model. A wrapper then places the block by its two views, and the
       latest output arrival must fall from SS to TT to FF.
   * - Physical
     - Netlist with physical cells, the kit's LEF and slow Liberty
     - The database's instance count, and its count of taps, fill and decaps;
       VDD and VSS ports with connections
   * - func, shift, capture
     - Netlist, SPEF and the mode's SDC, the kit's LEF and slow Liberty
     - No tap, fill or decap; the database's instance count and ports; every
       driver of a net with loads annotated. Worst setup and hold at SS are
       printed.

.. list-table::
   :header-rows: 1

   * - Accepted warning
     - Reason
   * - STA-1212, timing group from output port, in the kit's
       ``asap7sc7p5t_SIMPLE`` Liberty
     - The kit's full adders carry arcs from their own ``CON`` output. The
       platform suppresses the message in the flow.
   * - ORD-2011, LEF master without Liberty cell, for ``TAPCELL``,
       ``FILLER`` and ``DECAP`` masters
     - These cells have no timing. Only the netlist with physical cells holds
       them.
   * - STA-0201, port VDD or VSS not found, on the SRAM instances of the
       netlist with physical cells
     - The kit's SRAM Liberty declares no supply pins, so the linker drops the
       macros' supply connections. The netlist and the macros' LEF carry them.

The SPEF holds no net without wires, so the drivers of unloaded nets are left
unannotated: the 913 dummy loads of the clock tree, the unread input
``axi_rresp[0]`` and 24 unread density-buffer outputs (938 on run 21's
checkpoint).

``make views-test`` makes three faulty views from the built ones
(``tests/cases/views_faults.py``) and expects the read-back to reject each:
the abstract without its ``store_last`` pin, the SPEF cut off halfway (OpenSTA
stops with STA-1670, a syntax error), and the SPEF without the parasitics of
one net that has loads.

On run 21's checkpoint (outline 221.13 x 147.42 um), ``make -j3 -o gds -o
final views`` took 15 min 13 s (three jobs on five cores), every view
read back, and the netlist, SPEF and func constraints gave sign-off's SS
figures of run 22 (worst setup +4.1 ps, hold -29.6 ps). In func the SS
reference registers lie 2.2 ps (core_clk) and 0.5 ps (axi_clk) from the TT
mean arrival and 3.6 ps and 0.8 ps from the FF mean. The offsets of shift and
capture at TT and FF were not measured.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``vrs_slice.gds``
     - 82,187,480
   * - ``vrs_slice.lef``
     - 146,532
   * - ``vrs_slice_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 705,082, 703,784, 703,163
   * - ``vrs_slice.v``
     - 8,303,588
   * - ``vrs_slice_physical.v``
     - 15,554,214
   * - ``vrs_slice.spef``
     - 92,992,225
   * - ``vrs_slice_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - 420,431, 431,572, 429,152
