Run 33: floorplans of the 540-row outline, judged at global route
==================================================================

Release 1.1's routed block (run 31) filled 54.04% of the 548-row core. The
legal 3:2 outlines near the 55.5% to 56% band are derived in the floorplan
document (Outline). With run 31's area only the 540-row outline, 220.32 x
146.88 um, lands in the band (55.65%), so every trial below is built on it.
Each trial took run 31's synthesis (its stamps and ``1_*`` results copied),
and ran the floorplan, placement and the tree at eight threads and the global
route with its repairs (``make grt``) at twelve, in a build folder of its
own, three trials side by side. No detailed route was run in this build. The
release run (run 35) routes the chosen plan.

Maps of run 31 first
--------------------

Run 31 made no congestion map, so ``make congestion-map`` was written and run
on its ``5_1_grt.odb`` (the database routed again with the flow's layer
settings; demand over the adjusted track length in 10 um squares). Its global
route uses 24.3% of the horizontal and 15.9% of the vertical adjusted tracks,
and no square reaches 90%. The worst squares lie in the ordering window at x
= 60 to 100 um and y = 60 to 110 um (71% horizontal at most). The
utilization map (20 um squares, ``make util-map``) shows the other side: the
band above the density buffer (y = 41 to 61 um) at 61 to 68%, while the
squares west of the density buffer, and between it and the south bank row,
stood at 0 to 33%.

.. code-block:: none

   run 31, 5_1_grt.odb, local utilization of the free area (%), 20 um squares
            x:  0    20    40    60    80   100   120   140   160   180   200   220
   y 140.5      1    19    --    45    68    --    --     0    --     0     0    --
   y 120.5     11    28    --    46    51    --    --     0    --     0     0    --
   y 100.5     38    48    --    41    44    --    --    22    43     6     0     3
   y  80.5     57    58    52    53    54    53    54    63    46    19    19    13
   y  60.5     59    54    60    55    49    56    58    43    23    55    54    53
   y  40.5     11    33    61    68    65    67    60    38    16    39    38    33
   y  20.5      0     0    42    48    27    33    23     0    --     0     0    --
   y   0.5      1     0    49    60    14     0     1     0    --     0     0    --

Routing has room everywhere, so the plan is about where the cells go. The
density buffer at x = 80 um split the south edge: the fetch logic sat west of
it and the window's lower part spread over it, while the south-west corner
and the pocket east of it stayed empty.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - plan
   * - 1
     - density buffer mirrored in the south-west corner (pins east), AXI pins
       in the 60 um east of it, clocks, resets and test pins between them and
       the south bank row; result-store channel 28 um; banks, stores and bank
       channels as before, flush with the new core
   * - 2
     - trial 1 with a 32 um result-store channel (store A 4 um further
       west, into the north-west corner, which run 31 left at 1 to 48%)
   * - 3
     - the 1.1 plan on the smaller outline: density buffer at x = 78 um, AXI
       pins west of it
   * - 1b
     - trial 1 with each leaf's chain path shortened by reversals and the
       scan link taken off the output of each register that launches a path
       within 50 ps of failing at global route (the release commit, d6c1fa0)

.. list-table::
   :header-rows: 1

   * - figure (global route)
     - run 31
     - trial 1
     - trial 2
     - trial 3
     - trial 1b
   * - ``make targets``: routed utilization
     - 54.04% (548 rows)
     - 55.65%
     - 55.74%
     - 55.74%
     - 55.64%
   * - placement HPWL (um)
     - 332,814
     - 327,259
     - 332,978
     - 332,903
     - 327,259
   * - global-route wire (um), overflow
     - 594,292, 0
     - 587,357, 0
     - 608,588, 0
     - 613,430, 0
     - 582,408, 0
   * - setup at SS before the swaps: failing, worst
     - 424, -46.6 ps
     - 593, -67.7 ps
     - 1,368, -103.1 ps
     - 1,912, -135.4 ps
     - 79, -45.7 ps
   * - threshold swaps at global route
     - 331
     - 228
     - 563
     - 647
     - 52
   * - setup at SS after the repairs: failing, worst
     - 5, -9.3 ps
     - 33, -51.4 ps
     - 128, -49.6 ps
     - 611, -77.2 ps
     - 13, -19.9 ps
   * - hold cells after the tree (FF)
     - 5,568
     - 5,657
     - 5,816
     - 5,816
     - 5,640
   * - hold cells at global route
     - 389
     - 916
     - 806
     - 697
     - 915
   * - 20 um squares at 65% or more
     - 3
     - 4
     - 4
     - 2
     - 4

"Before the swaps" is after the port buffers and slew repair (and, in trial
1b, the scan-link isolation), the point at which run 31's -46.6 ps was read.
Trial 3's global route began at -294.5 ps on 3,346 endpoints. Trial 2's wider
channel pushed store A into the window's west side: wire +3.6% and three
times the failing endpoints of trial 1. Trial 1 had the shortest wire, so it
was taken, and its worst paths were read.

Worst paths of trial 1
----------------------

All 33 endpoints still failing after the repairs started at two registers.
25 ended on the dependency bits of entry 18 (``row_q[18]``) of many entries,
from ``u_back.u_window.g_entry[42].parity_q`` (-51.4 ps):

.. code-block:: none

   u_back.u_window.g_entry[42].parity_q$_DFF_P_/CLK   512.5   (group 2, under the entry's clock gate)
     QN  fanout 3   15.8 fF   slew 156.7   +134.8   647.4
     ... OR3, OR3, OR4, BUFx6f (24), NOR2, AO21, NAND2, BUFx5 (36), OA211
   u_back.u_window.g_entry[2].row_q[18]$_DFF_P_/D            1340.5
   capture clock 419.3 (group 0, ungated registers), setup -20.3, slack -51.4

Two causes stand out. The launch clock arrives 93 ps after the capture clock,
the skew between a gated entry's subtree and the ungated registers that
release 1.1 also had. And the register's QN carries 15.8 fF and takes 134.8
ps, because it also feeds the next flop's scan input, 29 um away
(``g_entry[42].x_q[5]``). The scan chain's wire thus sits on a critical
functional net. The second register, ``store_read_tag[0]`` (8 endpoints,
-30.1 ps), drives eleven local loads and no long link. The worst paths of trials 2
and 3 start at an entry's parity register as well: entry 51 in trial 2 (95
of its 128 failing endpoints, -49.6 ps) and entry 18 in trial 3 (198 of the
first 200 of its 611, -77.2 ps).

Fixes
-----

Two fixes went into trial 1b, and both act on the chain's wire:

- Each leaf's path of flops is shortened by reversals after the nearest-flop
  walk (``scan_order_two_opt`` in ``flow/scan_order.tcl``). The order of
  leaves and clock gates, the groups and the chain lengths are unchanged, and
  a reversal stays inside one leaf, so it moves no link between leaves with
  different clocks (scan-input hold cells after the tree: 115, trial 1 117). On the tree's database the chains' links total 55.4 mm
  against 58.2 mm (same-leaf links 42.4 against 45.4 mm; links over 20 um 255
  against 351).
- After the slew repair at global route, each register that launches a path
  within 50 ps of failing setup and whose output also feeds a scan input gets
  an HB1xp67 at its output for that scan input alone
  (``repair_scan_isolation`` in ``flow/repair.tcl``). With a margin of 0, 7
  links moved and the last reroute of the stage still took a met path of
  entry 38's parity register to -42.9 ps, so the margin is 50 ps (19 links).

Trial 1b began the global route at -48.6 ps on 201 endpoints, against -68.5
on 619 for trial 1, before any repair. The isolation took it to -45.7 ps on
79, the swaps met setup, and the last reroute left 13 endpoints at up to
-19.9 ps, from ``u_back.u_store_out.wb_parity`` (9, -19.9 ps) and
``store_read_tag[1]`` (4, -6.9 ps), for the ECO's threshold swaps on the
extracted block. Run 31 began its detailed route from -9.3 ps.

What was not done
-----------------

- The skew between the window's gated entries and the ungated registers was
  not changed.
- Trial 1b holds 915 hold cells at global route against run 31's 389, 786
  of them at SRAM inputs (46.0 um2). Which macros took them was not read.
- The band above the south edge is not relieved: its squares read 62 to 69%
  in trial 1b, and the squares below it (y = 0 to 40 um, x = 60 to 140 um)
  stay at 0 to 41%. Placement keeps the window together, and nothing here
  moves its cells south.
- Trial 1b's utilization, 55.64%, is 0.14 points above the band's floor
  (about 45 um2). The ECO swaps cells of equal area, so the routed block
  should land within that, and the release run's ``make targets`` judges it.

Pictures: ``runs/r31_congestion_grt.png``, and for each trial
``runs/r33_trialN_layout_grt.png``, ``_util_grt.png`` and
``_congestion_grt.png`` (``N`` 1, 2, 3 and 1b).
