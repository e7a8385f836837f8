Graciosa-VRS integration
========================

``vrs_slice`` is delivered as one flat hard block in ASAP7: a 3:2 die of
220.32 x 146.88 um (32,361 um2) with its core inset by 0.54 um on every side, eleven SRAM
macros inside, signals on M1 to M7 and the block's own power grid on M8 and M9,
whose M9 straps are its supply pins. Commands and stamps enter on the west
edge, coarse quads leave and shaded returns arrive on the north edge, store-out
leaves on the east edge, and the AXI4 read port, clocks, resets and test pins
are on the south edge. What the ports carry and the order of events at them are
given in the Graciosa-VRS interface document. This document gives what the top
level must provide around the block.

This document describes the block on the 540-row outline above. The sign-off
status of the block and of each release is stated in the project's README
(Status). A figure below names the run that made it. Figures from run 31 are
those of release 1.1, whose outline, pins and bump plan are in this document
at commit a944503.

Pins
----

Pins are placed by interface along the die edges, on M4 and M6 on the west and
east edges and on M5 and M7 on the north and south edges, at least 2 um from the
corners and from the macros (Graciosa-VRS floorplan, Pins). The table gives the
span of each interface along its edge, from the placed database of commit
013dd80 (run 38) on the 540-row outline. Positions are pin centres in um from
the die's lower-left corner, y on the west and east edges and x on the north
and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins (in, out)
     - Layers (pins)
     - From (um)
     - To (um)
   * - ``cmd_``
     - west
     - 66 (65, 1)
     - M4 (66)
     - 75.468
     - 82.380
   * - ``stamp_``
     - west
     - 50 (49, 1)
     - M4 (47), M6 (3)
     - 43.788
     - 51.984
   * - ``quad_``
     - north
     - 66 (1, 65)
     - M5 (57), M7 (9)
     - 15.120
     - 32.364
   * - ``ret_``
     - north
     - 264 (263, 1)
     - M5 (149), M7 (115)
     - 70.032
     - 104.076
   * - ``store_``
     - east
     - 259 (1, 258)
     - M4 (140), M6 (119)
     - 52.140
     - 92.364
   * - ``axi_``
     - south
     - 180 (133, 47)
     - M5 (104), M7 (76)
     - 10.956
     - 70.860
   * - Clocks (``core_clk``, ``axi_clk``, ``scan_clk_g0`` to ``scan_clk_g3``)
     - south
     - 6 (6, 0)
     - M5 (6)
     - 80.652
     - 81.228
   * - Resets (``core_rst_n``, ``axi_rst_n``)
     - south
     - 2 (2, 0)
     - M5 (2)
     - 73.356
     - 73.740
   * - Scan (``scan_in``, ``scan_out``, ``scan_en``)
     - south
     - 33 (17, 16)
     - M5 (26), M7 (7)
     - 72.972
     - 93.584
   * - ``test_mode``
     - south
     - 1 (1, 0)
     - M5 (1)
     - 74.700
     - 74.700

The pin placer orders the pins of an interface to suit the placement, not by
bit index, so the bits of a bus are not in order along the edge. The position
and layer of every pin, and the supply straps, are in the Graciosa-VRS pins
document, which ``make pin-table`` generates from a placed or routed database
(``flow/pin_table.py``). Whenever the pin placement changes, that document is
generated again and this table copied from it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rising, falling edge (ps)
     - Modes
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 0, 454.5
     - func
   * - ``axi_clk``
     - 1,250 ps (800 MHz)
     - 0, 625
     - func
   * - ``scan_clk_g0``
     - 5,000 ps (200 MHz)
     - 0, 2,500
     - shift, capture
   * - ``scan_clk_g1``
     - 5,000 ps
     - 1,250, 3,750
     - shift, capture
   * - ``scan_clk_g2``
     - 5,000 ps
     - 2,500, 5,000
     - shift, capture
   * - ``scan_clk_g3``
     - 5,000 ps
     - 3,750, 6,250
     - shift, capture

Each clock is defined at its port. ``core_clk`` and ``axi_clk`` are
asynchronous to each other, and the top level needs no phase relation between
them. Every path between them belongs to the density fetch: its request
handshake and map address, and its FIFO's flush handshake, Gray-coded pointers
and data words. The constraints bound these paths to one core period (909 ps,
clock latency ignored) in both directions, without a hold check.

The four scan group clocks must come from one tester timing set, so that their
rising edges stand 1.25 ns apart in the order g0 to g3. Shift and capture read
the same clock definitions, so capture runs at the same 5 ns period and with
the same edges as shift, and only ``scan_en`` differs between them. No chain
leaves its group, and paths between groups exist only in capture, where these
edges give them at least 1.25 ns (Graciosa-VRS specification, Clocks, modes and
scan). The constraints define the four clocks at their pins with no allowance
for skew between them beyond the clock uncertainty, so the top level must
deliver the edges with exactly these relations.

In every mode the constraints carry 27 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation on cells and wires, and 10% on the SRAM
macros' cells.

In test mode a clock multiplexer in each group passes that group's scan clock
in place of ``core_clk``. The AXI domain is in group 0 and takes
``scan_clk_g0``. The multiplexers are plain AO22 gates, so ``test_mode`` must
change only while the clocks on both of their inputs are low, as in the
testbench's ``test_mode`` run (Graciosa-VRS verification, Test mode).

Modes and test controls
-----------------------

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

Both controls are active high. ``test_mode`` selects the scan group clocks,
blocks the raw resets and disables every SRAM. ``scan_en`` selects the scan
input of every flop and is the test enable of every clock gate, so every gated
clock runs during shift.

The func and capture constraints hold both controls at the mode's values on
the ports. The shift constraints hold ``test_mode`` at 1 on its port but
``scan_en`` at 1 on the SE pin of each of the 12,565 scan flops, not on the
port: OpenSTA disables a clock gate's CLK to GCLK arcs once the gate's SE pin
is a constant 1, although the gate then passes the clock, and with the value
on the port every register behind the 86 clock gates would go untimed in
shift (8,985 scan inputs and 526 SRAM inputs; release 1.0 shipped so). In
shift, ``scan_en`` is an input with the test modes' 2 ns budget from
``scan_clk_g0`` to the clock gates' SE pins, with two group periods for setup
and hold at the launching edge: the tester must change it only between shift
and capture, at least one group period (5 ns) before the next group clock
edge. The project's scan shift bench asserts that period. Its change at the
scan flops' SE pins is timed in no mode.

Resets
------

``core_rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both
are asynchronous and active low, and each is taken through a two-flop
synchronizer in its own domain. The synchronizer flops have no asynchronous
clear, so assertion and release both act at clock edges, and the domain's
clock must run while its reset is low. The rules below are those of the
Graciosa-VRS interface (Reset and credits) and the Graciosa-VRS specification
(Resets).

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Minimum width
     - Three rising edges of the domain's own clock, with that clock running
   * - Outputs after assertion
     - Core: ``cmd_ready``, ``stamp_ready``, ``quad_valid``, ``ret_credit``
       and ``store_valid`` low within three core cycles. AXI:
       ``axi_arvalid`` and ``axi_rready`` low within three AXI cycles.
   * - Transfers at assertion
     - A transfer accepted before the synchronized reset reaches the port
       logic (at most three cycles) is lost with the domain's state
   * - Release
     - The end of the synchronized core reset and the cycles after it in which
       the ready ports rise, quad credits start to count and the eight initial
       return credits are pulsed are given in the Graciosa-VRS interface
       (Reset and credits)
   * - Shader cluster
     - Reset by ``core_rst_n`` with the slice. Its release must lie within
       eight core cycles of the slice's, before or after, and it sends its
       initial quad credits no earlier than 16 cycles after its own release.
   * - Credit counters
     - Zero after reset on both sides of both loops

A core reset alone clears the core domain: both bins, the queues, the
ordering window, the credit counters and store-out. The AXI side finishes the
outstanding burst with ``axi_rready`` high and drops its beats, so the fabric
sees the burst end normally. An AXI reset alone clears the AXI domain, and the
core side issues the interrupted fetch again, so nothing is lost at the core
ports. ``axi_rst_n`` is the reset of the AXI4 link, and the fabric's end of the
port is reset with it, as the testbench's slave is.

The raw resets have no effect while ``test_mode`` is 1, and scan leaves every
flop, the synchronizers included, in an arbitrary state. Both resets must
therefore be asserted after ``test_mode`` returns to 0 and before functional
traffic starts.

The number of initial quad credits is the cluster's choice. The slice counts
the quad credits that it holds in eight bits (``vrs_shader_if``), so the
cluster must never have granted more than 255 that the slice has not yet
spent. The testbench's cluster gives 16.

Port budgets
------------

Budgets are the input and output delays of the constraints. Each counts from
the mean arrival of the port's clock at the block's registers, so the block's
clock insertion delay lies outside the budget, and the top level has the budget
for its own launch or capture and its wires when its clock reaches its
registers at that mean arrival. Minimum input and output delays are 0. An input
must therefore stay stable until the block's mean clock arrival, and an output
is stable only until that arrival. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - func: clock, budget (ps)
     - shift and capture: clock, budget (ps)
   * - ``cmd_``
     - ``core_clk``, 410 of 909
     - ``scan_clk_g0``, 2,000 of 5,000
   * - ``stamp_``
     - ``core_clk``, 365
     - ``scan_clk_g0``, 2,000
   * - ``quad_``
     - ``core_clk``, 455
     - ``scan_clk_g1``, 2,000
   * - ``ret_``
     - ``core_clk``, 455
     - ``scan_clk_g1``, 2,000
   * - ``store_``
     - ``core_clk``, 365
     - ``scan_clk_g3``, 2,000
   * - ``axi_``
     - ``axi_clk``, 560 of 1,250
     - ``scan_clk_g0``, 2,000
   * - ``scan_in[4g+3:4g]``, ``scan_out[4g+3:4g]`` (group g)
     - ``core_clk``, 455
     - Group g's scan clock, 2,000
   * - ``core_rst_n``, ``axi_rst_n``
     - At most 909 ps from the port to the first synchronizer stage, no
       input delay
     - Blocked by ``test_mode``
   * - ``test_mode``, ``scan_en``
     - Constant
     - Constant

Every functional input is captured in a register at the port and every
functional output is driven by a register (Graciosa-VRS interface, Ports). In
the test modes each interface's port registers belong to one scan group, whose
clock its delays reference. Group 2 has no functional port.

Scan
----

The block holds 16 scan chains, four in each group. Chain ``c`` runs from
``scan_in[c]`` to ``scan_out[c]`` and lies in group ``c / 4``, and no chain
leaves its group, so the chains need no lockup latch. Every flop is a scan
flop. The AXI domain's flops come last in group 0, at the end of chain 3. The
flops invert from scan input to output, so a chain of odd length delivers the
complement of the bits shifted into it. The description gives each chain's
parity, which counts any inverter on the chain as well. Outside test mode each
``scan_out`` is held low by a gate with ``test_mode``.

The flow stitches the chains after global placement, each chain a band of its
group's flops in snake order over the die. Since release 1.1 it orders them
again after the clock tree is built. Each group's flops go leaf net by leaf
net of the tree, with the leaves under one clock gate together, and those
blocks in falling order of clock arrival. The groups, the four chains of
equal length in each, and the AXI domain's place at the end of group 0 stay
as they were. In the release run 11,270 of the 12,549 links between flops lie
on one leaf net, against 3,329 in release 1.0.1 (runs 29 and 30), which took
the scan inputs' hold delay cells from 6,668 to 160. The order, and with it
the exact cut between the chains of a group, follows the placement and the
tree. The counts below are the groups' and the chains' lengths, which the
order does not change. The description handed to the top level is traced
from the final database (see Scan chain description).

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Chains
     - Flops
     - Flops per chain
     - Inverting chains
   * - 0
     - ``scan_clk_g0``
     - 0 to 3
     - 3,173
     - 793, 793, 793, 794
     - 0, 1, 2
   * - 1
     - ``scan_clk_g1``
     - 4 to 7
     - 3,212
     - 803, 803, 803, 803
     - 4, 5, 6, 7
   * - 2
     - ``scan_clk_g2``
     - 8 to 11
     - 3,041
     - 760, 760, 760, 761
     - 11
   * - 3
     - ``scan_clk_g3``
     - 12 to 15
     - 3,139
     - 784, 785, 785, 785
     - 13, 14, 15

The scan shift simulation (Graciosa-VRS verification, Scan shift simulation)
shifts a pseudo-random pattern through all 16 chains of the routed netlist,
with the chains, parities and control values read from the description below.
It passed on run 31's routed netlist (931 shift cycles). The project
generates no test patterns.

Scan chain description
^^^^^^^^^^^^^^^^^^^^^^

``make scan-description`` traces the chains through the wires of the final
database, so that the buffers, delay cells and inverters that the flow put on
a chain are counted, and writes ``6_final_scan.txt`` beside the flow's results.
It fails when a chain leaves its group, when a flop is reached twice, when a
flop's scan enable does not come from ``scan_en``, or when a scan flop is on
no chain. The file is plain text, one record a line, after a first comment
line.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``format vrs_scan 1``
     - Format and its version
   * - ``design``, ``database``
     - Block name and the database that was traced
   * - ``control``
     - ``scan_en`` or ``test_mode``, then ``active high`` or ``active low``
   * - ``mode``
     - ``shift`` or ``capture``, then the values of ``scan_en`` and
       ``test_mode`` in that mode, as the tester drives them on the ports
       (in shift, the SDC holds ``scan_en`` on the scan flops' SE pins, and
       the value is read there)
   * - ``clock``
     - Group clock, its group, and its period, rising and falling edge in ns,
       the same in shift and capture
   * - ``chain``
     - Index, group, clock, ``scan_in`` and ``scan_out`` port, length in
       flops, inversions from ``scan_in`` to ``scan_out``, and parity (the
       inversions modulo 2)
   * - ``flop``
     - Chain index, position from ``scan_in`` (0 first), instance, cell,
       clock edge (``rise`` or ``fall``), and the parity of the inversions
       between ``scan_in`` and the flop's scan input
   * - ``end``
     - Last line. A file without it is incomplete.

Power
-----

The block has one supply, VDD at a nominal 0.7 V, and its ground VSS. Its
supply pins are the M9 straps of its grid, which run the height of the core in
VDD and VSS pairs. A pair is two 1.9 um straps 1.2 um apart, and the pairs
repeat every 6.25 um (an eighth of the bump pitch) across the core. In the
placed database of run 38 (commit 013dd80) there are 35 straps of each net,
VDD from x = 2.36 to 214.86 um and VSS from 5.46 to 217.96 um (Graciosa-VRS
pins, Supply pins).

The grid assumes bumps on a 50 um grid centred on the die, with 16 um pads.
For this die that gives five columns and three rows, as on the 548-row die of
releases 1.0.1 and 1.1, whose grid stood 1.62 um further east and 1.08 um
further north. Bump (i, j), counted from
the lower-left, is VDD when i + j is even, so there are eight VDD and seven VSS
bumps. A pair of M9 straps is centred under every bump column, and two straps
of the bump's own net lie whole under each pad.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 10.16
     - 60.16
     - 110.16
     - 160.16
     - 210.16
   * - 123.44
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 73.44
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 23.44
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The specification limits static IR drop to 3% per rail at 1.25 times each
mode's peak power, 2.4% at the peak itself. Both analyses of the block feed
the grid only from the pads, each an ideal supply. The drop of the package, the
bumps and any top-level grid up to the pads is therefore not in the block's
figures and adds to them, so the top level must keep its own drop within what
the chip's budget leaves after the block's 3%.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Limit
     - VDD
     - VSS
     - Power
   * - Sign-off, workload's peak window
     - 2.4%
     - 1.15%
     - 1.29%
     - 71.5 mW
   * - Own check, func at 1.25 times the peak window
     - 3%
     - 1.08%
     - 1.15%
     - 47.5 mW
   * - Own check, shift at 1.25 times the peak
     - 3%
     - 0.43%
     - 0.38%
     - 18.5 mW
   * - Own check, capture at 1.25 times the peak
     - 3%
     - 0.43%
     - 0.38%
     - 18.8 mW

All figures are from run 31's final database (release 1.1). The own check takes the
workload's activity from the testbench over the peak window (2379.3 to 2605.6
ns) in func and random patterns in shift and capture, with the SRAMs disabled
there. All of these figures are estimates (see Estimates).

The two func power figures differ by what they count, not by the activity:

.. list-table::
   :header-rows: 1

   * - Part (func, peak window, run 31; release 1.0.1, run 28, in brackets)
     - Sign-off
     - Own check
   * - Standard cells (sign-off: clock 8.29, sequential 8.21, combinational
       6.36 mW; 1.0.1: 8.28, 8.22, 7.12)
     - 22.86 mW (23.62)
     - 23.60 mW (24.30)
   * - SRAM macros, from their Liberty views
     - 34.20 mW (34.19)
     - not counted
   * - SRAM macros, the stated powers (1.2 mW for each tile bank, 2.0 for
       each result-store macro, 0.8 for the density buffer)
     - 14.40 mW
     - 14.40 mW
   * - Total at the peak
     - 71.46 mW (72.21)
     - 38.00 mW (38.70)
   * - Analysed for IR drop
     - 71.46 mW (the peak)
     - 47.50 mW (1.25 times the peak)

Sign-off adds the stated SRAM powers to the macros' own Liberty power, so its
total counts each macro twice; the own check puts the stated power in place of
the Liberty one. The standard-cell figures differ by 0.74 mW (0.68 mW in run 28). The two set their activity by
different routes (the own check gives each register bit its toggle rate from
the workload and analyses the clock multiplexers as buffers, so that the clock
keeps its full rate, ``checks/ir_power.tcl``), and the difference was not
traced further. Sign-off's parts are its run's figures
(``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw``) and the sum of the macros' rows in its
``power/instances.tsv``; the own check's are the lines of its report.

Estimates
---------

The kit's SRAM macros have one Liberty view, typical at 0.7 V and 25 C, which
every corner reads. The constraints put a 10% derate on their cells in place
of the 5% on the rest. Every figure that involves an SRAM macro rests on that
view and is an estimate:

- timing of any path that starts or ends at an SRAM pin, in every mode and
  corner, in the Liberty views and in the timing and hold reports 
- power and static IR drop, where the stated SRAM powers (1.2 mW for a tile
  bank, 2.0 mW for a result-store macro and 0.8 mW for the density buffer
  when active, 0.05 mW each in shift) replace the macros' own figures

The table under Hand-off marks which of the delivered files rest on that view.

The kit gives the fakeram macros no layout, so the GDS holds them as empty
cells and LVS takes them as black boxes with their LEF pins. The kit's model of
the result-store macro (``fakeram7_64x256``) is an empty stub, so gate-level
simulation of the netlists uses the project's model of it
(``rtl/models/fakeram7_64x256.sv``).

Deviations
----------

The customer must accept the deviation below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Pick rate of overlapping quads
     - 16 overlapping 1x1-rate quads are picked in 31 cycles against one
       coarse quad per cycle (bench figure ``overlap_chain_cycles``, run 26)
     - The ordering window's ready bit makes a quad wait one cycle more
       behind an overlapping quad of one write cycle (Graciosa-VRS design
       review, case 16). A third design of the pick reached 16 cycles, but
       after the clock tree it read -81.3 ps on 839 endpoints against
       -61.5 ps on 63 for the frozen RTL, and it failed the testbench's tag
       check, so it was not taken (run 25).

What was not checked
--------------------

These points come from the notes of the release run's sign-off (run 28),
except the last, which follows from the constraints.

.. list-table::
   :header-rows: 1

   * - Check
     - Left out
     - Reason
   * - DRC
     - 276 of the die's 345 windows. On the 69 that were run, 87,015 markers
       in 16 rules that stock blocks break too are not judged.
     - Sign-off runs the deck on a sample of the windows
   * - LVS
     - Device extraction. The run traces the GDS's metal and vias to the
       cells' pins, and the SRAMs are black boxes taken as their LEF pins.
     - The kit has no LVS deck
   * - Equivalence
     - 56 of 39,463 compare points against the RTL (window row registers
       among them) rest on 20,000 random cycles and are not proven.
     - The proof did not close on them
   * - Equivalence in test mode
     - ``scan_out[15:0]`` were not compared, and the netlists were compared
       only with ``scan_en`` = 0 and ``test_mode`` = 0.
     - The chains are stitched at placement, after synthesis
   * - Clock crossings
     - Structure only. Gray coding, pulse widths and data stability are left
       to the testbench, and the shift mode was not searched.
     - The check reads the structure, and shift only shifts the chains
   * - Power and IR
     - Glitch power, and the spread of wire RC between the slow and the fast
       corner
     - The activity comes from a zero-delay simulation, and one set of RC
       rules serves both corners
   * - Resets
     - A port budget. ``core_rst_n`` and ``axi_rst_n`` are timed by their
       maximum delay to the synchronizers alone.
     - Both are asynchronous inputs
   * - Antenna
     - Not applicable
     - The kit has no antenna rules
   * - ``test_mode``, and ``scan_en`` at the scan flops
     - Their changes between modes. ``scan_en`` is timed in shift only to the
       clock gates' SE pins, with two group periods.
     - Each mode's constraints hold them constant at the flops

Hand-off
--------

``make views`` writes the views of the final database into
``build/flow/views`` and reads each back in OpenROAD (Graciosa-VRS floorplan,
Hand-off views). ``make reports`` times hold in func, shift and capture at SS,
TT and FF on the final database and its SPEF, each mode's SDC read as
written, and writes the report by class with the scan chain description into
``build/flow/reports-handoff``; it also times shift with the release 1.0 shift
SDC and needs that report to fail. ``make
ir`` writes the project's own static IR report for func and shift into
``build/checks/ir/ir_report.txt``, and sign-off's power and IR figures stand in
the report of its run.

The Liberty timing models are written by OpenSTA's ``write_timing_model``, one
corner in a session of its own, from the func constraints written out flat
without the BUFx4 driving cell that the sign-off constraints put on every
input. Each input keeps the transition that the BUFx4 gives it at that corner,
and the model is written before anything is timed. The top level therefore
times its own drivers into the block's pins, and a model output's load is the
top-level net plus the pin's own capacitance. ``make views-model-check``
compares the SS model's setup, hold, clock-to-output and clock insertion arcs
for 30 ports of every interface with the block's own timing from its pins, at
the same input transitions and the 5 fF output load, and fails beyond 3 ps.
Release 1.1's models were 6.7 to 32.3 ps off at SS on all 100 compared arcs,
because they counted the input driver and the output load twice (run 32), so
they must not be used. Only 30 of the 927 signal pins are compared, in func,
and the SRAMs' extra derate is not in the models, because
``write_timing_model`` leaves derates out.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - File
     - Target
     - Rests on the typical-only SRAM view
   * - Layout
     - ``vrs_slice.gds``
     - ``make views``
     - No. The SRAMs are empty cells.
   * - Abstract
     - ``vrs_slice.lef``
     - ``make views``
     - No
   * - Timing models of func
     - ``vrs_slice_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``
     - Yes, at every corner, for every arc through an SRAM macro
   * - Netlists without and with physical cells
     - ``vrs_slice.v``, ``vrs_slice_physical.v``
     - ``make views``
     - No
   * - Parasitics of the one RC corner that the kit's rules give
     - ``vrs_slice.spef``
     - ``make views``
     - No
   * - Constraints of each mode, written flat
     - ``vrs_slice_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``make views``
     - No. They carry the 10% derate on the SRAM cells. The shift file holds
       ``scan_en`` at 1 on the 12,565 scan flops' SE pins, gives the port the
       2 ns budget from ``scan_clk_g0`` and two group periods for setup, and
       times every register behind the clock gates (release 1.0.1)
   * - Scan chain description
     - ``6_final_scan.txt``
     - ``make scan-description``, copied by ``make reports``
     - No
   * - Hold by class, every mode and corner
     - ``hold.txt``, and one file for each mode and corner in ``hold/``
     - ``make reports``
     - Yes, for paths that start or end at an SRAM pin
   * - Static IR drop, own check
     - ``ir_report.txt``
     - ``make ir``, and ``make reports`` with a drop map for each mode and rail
     - Yes, with the stated SRAM powers
   * - Power and static IR drop, sign-off
     - The sign-off run's report
     - ``make signoff``
     - Yes, with the stated SRAM powers

Hold by mode and corner
^^^^^^^^^^^^^^^^^^^^^^^

``make reports`` on run 31's final database and SPEF (release 1.1), each mode's
SDC read as written, each mode and corner in a session of its own. Slack in
ps; near means 0 to 5 ps. Every endpoint without a hold check has a reason
(held constant by the mode, or a first synchronizer stage whose hold the SDC
cuts). SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst
     - Failing
     - Near
     - Timed
     - SRAM
     - Scan input
     - Register
     - Worst endpoint
   * - func
     - SS
     - 12.94
     - 0
     - 0
     - 26,718
     - 80.0
     - 18.0
     - 12.9
     - ``u_back.u_window.g_entry[14].cov_q[19]`` D
   * - func
     - TT
     - 8.13
     - 0
     - 0
     - 26,718
     - 35.1
     - 12.1
     - 8.1
     - the same
   * - func
     - FF
     - 0.83
     - 0
     - 9
     - 26,718
     - 0.8
     - 7.4
     - 1.3
     - tile bank 0 ``wd_in[37]``
   * - shift
     - SS
     - 20.14
     - 0
     - 0
     - 26,822
     - 93.3
     - 20.1
     - 26.6
     - ``u_back.u_window.g_entry[40].row_q[9]`` SI
   * - shift
     - TT
     - 11.28
     - 0
     - 0
     - 26,822
     - 37.5
     - 14.3
     - 11.3
     - ``u_back.u_window.g_entry[6].cov_q[9]`` D
   * - shift
     - FF
     - 1.28
     - 0
     - 4
     - 26,822
     - 2.4
     - 7.4
     - 1.3
     - the same
   * - capture
     - SS, TT, FF
     - 20.14, 11.28, 1.28
     - 0
     - 0, 0, 4
     - 26,736
     - as in shift
     - as in shift
     - as in shift
     - as in shift

The hold delay cells behind these figures: 5,568 put in after the clock tree
and 389 after global route, 5,957 in all (register inputs 1,999, scan inputs
160, SRAM inputs 3,798), against 13,865 in release 1.0.1 (runs 29 and 31).
