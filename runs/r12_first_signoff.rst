Run 12: the first complete pass, ``make signoff`` from a clean clone
====================================================================

``make signoff`` on a clean clone of the repository with an empty build
folder, at commit b62de6c (synthesis to placement) and, after three fixes to
the clock-tree stage made while the run was at that stage, at commit 4373884
(clock tree onwards). Each fix was committed, the clone was fast-forwarded,
and ``make signoff`` was started again; synthesis, floorplan and placement
were then up to date by content and were not run again. Eight threads.

Clock tree
----------

The first two starts of the stage stalled in the hold repair (see run 11):
at iteration 390 of the first pass the repair went to a few endpoints a
minute, with 893 buffers in and 57.6 ns of negative hold left, and neither
a buffer limit nor a pass limit stopped it. The stage now repairs no hold:
the SRAMs are clocked one tree level above their registers' leaf nets, and
the remaining hold is left to the ECO stage. A third start took the SRAM
clocks two levels up, which for the smaller trees was the root, and was
stopped for that. The fourth start ran through (457 s):

.. code-block:: none

   cts: u_back.u_tile_memory.g_bank\[1\].u_sram.u_macro clocked from clknet_2_2_0_g_clock\[2\].u_core_mux.clk_out_regs, 1 levels above clkbuf_leaf_37_g_clock\[2\].u_core_mux.clk_out_regs
   cts_balance: group 0  2469 registers, mean latency 397.9 ps at the slow corner
   cts_balance: group 1  3156 registers, mean latency 390.9 ps at the slow corner
   cts_balance: group 2  3041 registers, mean latency 407.6 ps at the slow corner
   cts_balance: group 3  3139 registers, mean latency 389.3 ps at the slow corner
   cts_balance: group 1 was 16.7 ps early: 1 buffers before its multiplexer
   cts_balance: group 3 was 18.3 ps early: 1 buffers before its multiplexer

``make tree-report`` on the stage's database (flow SDC, placement
parasitics):

.. code-block:: none

   report_tree: fast  min flop D                 endpoints    569  worst    -41.8 ps  total      -12.1 ns
   report_tree: fast  min scan in                endpoints    396  worst    -42.6 ps  total       -2.6 ns
   report_tree: fast  min sram addr_in           endpoints     13  worst    -26.8 ps  total       -0.2 ns
   report_tree: fast  min sram wd_in             endpoints   1016  worst    -33.8 ps  total      -19.6 ns
   report_tree: slow  min flop D                 endpoints    341  worst    -66.6 ps  total      -16.2 ns
   report_tree: slow  min scan in                endpoints    161  worst    -71.4 ps  total       -1.4 ns
   report_tree: slow  max clock gate             endpoints      3  worst   -130.5 ps  total       -0.2 ns
   report_tree: slow  max flop D                 endpoints    792  worst    -97.2 ps  total      -16.8 ns
   report_tree: slow  max sram ce_in             endpoints      1  worst    -88.9 ps  total       -0.1 ns
   report_tree: slow setup into SRAM worst -88.9 ps at u_back.u_tile_memory.g_bank[3].u_sram.u_macro/ce_in

Clocking the SRAMs a level early cut the write-data hold total at the fast
corner from 34.4 ns (run 9) to 19.6 ns, and cost a tile-memory bank's chip
enable 89 ps of setup: the SRAM clock offset has to follow each SRAM's own
setup margin. The pick register's gate enable, now from ``pick_go`` and any
eligible entry, still misses setup by 130.5 ps: the eligibility of an entry
(its returned flag and the OR of its 56-bit dependency row) is itself most
of the path, from a window row register through fifteen levels of logic. The
same cone ends on the window's row registers (-97.2 ps). Both need an RTL
change: the eligibility registered a cycle ahead.

Global route: no overflow on any layer, 21.3% of the resources used,
563,720 um of wire, 48,124 nets.

The clock-tree database (``flow/picture.py``; macros grey, bank channels
hatched, flops blue, logic green, clock gates and clock buffers red, pins
yellow):

.. image:: r12_clock_tree.png

Logic checks on the clock-tree database
---------------------------------------

``signoff run signoff/vrs_slice.toml --only size,structure,crossings,gatesim,equiv,rtl -D final=4_cts``
on the stage's database, since the final one was not reached:

.. code-block:: none

   PASS  size         2 of 2 items passed        (synth_cells 47,718, logic_cells 40,914, registers 12,509)
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  rtl          7 of 7 items passed, 465 s
   PASS  crossings    8 of 8 items passed, 165 s (562 crossings)
   PASS  gatesim      24 of 24 items passed, 220 s

Its notes, as printed: equiv and rtl compare only with ``scan_en`` and
``test_mode`` at 0 and leave the sixteen ``scan_out`` ports out; rtl rests 56
of 39,295 compare points (window dependency-row registers) on 20,000 random
cycles, not on a proof; crossings did not search the shift mode. The scan
chains are covered by the project's own shift simulation, which has not run
on this database.

Detailed route: stopped
-----------------------

The detailed router's first iteration took 54 minutes on eight threads and
ended with 21,915 violations, most of them on M2 and M3:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 21915.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    253      0    119      0     25      0      2      0
   EOL                  0    925      0    229      0     96      0      5      0      8      0      0
   Metal Spacing      246    503      0   1332      0    431      0    119      0     55      0      2
   Recheck             22   4361      0   2731      0    603      0     75      0     15      0      1
   Short                0   2108    102    648     25    298     17     40      7     69      1      0
   eolKeepOut           0   5085      0    768      0    532      0     33      0     24      0      0
   [INFO DRT-0267] cpu time = 06:56:41, elapsed time = 00:53:51, memory = 20076.97 (MB), peak = 21861.38 (MB)
   Total wire length on LAYER M2 = 99807 um.
   Total wire length on LAYER M3 = 188382 um.
   Total wire length on LAYER M4 = 114313 um.
   Total wire length on LAYER M5 = 32327 um.
   Total wire length on LAYER M6 = 32113 um.
   Total wire length on LAYER M7 = 1020 um.

Its second iteration reached 20% in 17 minutes, which put the end of
routing, GDS and the sign-off command past the end of the working session,
and the run was stopped there. The time went to a few regions: single tenths
of the die took 8 to 13 minutes each in the first iteration. The global
route had put 91% of the wire on M2 to M4 (M7 carried 0.3% of its
resources), with the platform's uniform layer adjustment of 0.25; the next
run raises the adjustment on the lower layers so that the global route uses
M5 to M7 (see below).

Not reached in this run: the routed database, GDS, the sign-off command's
layout, power, IR, DRC, LVS and timing checks, and the project's own checks
on the routed netlist (scan shift, four-state reset, static IR, routed
utilization and SLVT share). No hold repair has run on this tree, so hold at
both corners stands as the tree report gives it.

Global-route trial after the run
--------------------------------

Global route alone on run 12's clock-tree database, with the platform's
settings and then with more capacity taken from the lower layers
(``set_global_routing_layer_adjustment``; demand in global-route units,
no overflow in any case):

.. code-block:: none

   adjustment M2 / M3 / M4 / M5-M7    M2       M3       M4       M5       M6      M7     wire (um)
   0.25 (platform), run 12          197,699  312,111  180,265   59,264   58,044  1,744   563,720
   0.5 / 0.35 / 0.25 / 0.1          146,826  278,807  204,453   93,419   82,664  2,445   564,264
   0.6 / 0.45 / 0.3 / 0.15          116,980  250,701  216,790  131,444   97,901  3,898   570,824

The last setting takes 41% of the demand off M2, where most of the detailed
router's violations were, for 1.3% more wire; it is the flow's setting from
commit 13636a8 (``flow/grt_pre.tcl``).
