Run 30: hold repair at its causes, judged at the tree and at global route
==========================================================================

The fixes that run 29's figures led to were tried on run 28's placement. The
build folder took run 28's synthesis and floorplan. Its global placement and
placement were built again and came out byte-identical to run 28's
(``3_place.odb``, ``md5sum``), since the chain stitching's procedures moved
into ``flow/scan_common.tcl`` without a change in what they do. Each trial
rebuilt the tree stage. The last trial is commit a944503, and its global
route was run once, alone (``do-5_1_grt`` on six threads), and judged there.
No detailed route was run in this build: the release run (run 31) routes the
same commit.

Trials at the tree
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - chains ordered by the tree, SRAM taps up to three levels, earliest tap
       that keeps 50 ps of setup
     - stopped before the hold repair: the order's weight was set at file
       level, and the flow sources the file inside a procedure (fixed with
       ``::``)
   * - 2
     - the same, run through
     - 5,176 cells after the tree (345.5 um2; register 1,860, scan input 118,
       SRAM 3,198), 756 endpoints still under 10 ps after four rounds. Three
       tile banks took the group's root (three levels up): timed one level at
       a time they had 51 to 54 ps of setup, and in the tree's database, once
       the other macros had taken their taps, 12 to 15 ps. Four banks read
       less hold two levels up than one.
   * - 3 (a944503)
     - taps up to two levels, the tap with most hold above the floor, the
       chosen set timed again with a fall-back to one level, six rounds
     - 5,568 cells after the tree (374.1 um2; register 1,865, scan input 118,
       SRAM 3,585); 61 endpoints under 10 ps at FF on the stage's database
       (placement parasitics), against 3,410 in run 28

The SRAM taps of trial 3, timed again as a set:

.. code-block:: none

   macro            tap (levels above the leaf)   worst input setup (SS)   worst hold
   result store 0   2                             73.6 ps                  -54.9 ps   (run 28: 103.4 / -74.3)
   result store 1   2                             66.1                     -26.4      (95.1 / -44.6)
   tile banks 0-7   1 (as in 1.0.1)               55.9 to 91.8             -56.4 to -91.8
   density buffer   2                             84.7                     +13.1      (123.5 / -17.9)

The tile banks keep the 1.0.1 tap. One level up, their write data binds their
setup, and a tap two levels up gave them no hold (run 29 gives the figures).
The result stores gain 18 to 19 ps of hold on each of their 528 inputs. The
density buffer's inputs need no delay cell any more.

Scan chains on the tree of trial 3 (``hold-causes`` sessions on its
``4_1_cts_tree.odb``, FF, placement parasitics), against run 28:

.. code-block:: none

                                       run 28      trial 3
   links on one leaf net              3,329       11,270 of 12,549
   links between leaves, one gate     7,887        1,241
   links between gates or roots       1,333           38
   scan inputs under 10 ps            5,331          101
   skew p10 / p90 (ps)                -3.9 / 3.9  -0.4 / 0.4
   QN to SI distance p50 / p90 (um)    2.2 / 4.5   2.5 / 10.8
   QN to SI, all links (um, Manhattan) 33,925      62,116

The order costs wire. The links are 28.2 mm longer in all, and 393 links of
more than 20 um make 13.5 mm of it (60 links in run 28). These are the jumps
between blocks of leaves and the ends of the nearest-neighbour walks inside a
leaf.

Global route of trial 3
-----------------------

.. code-block:: none

                                   run 28                            trial 3
   wire (GRT-0018)                 566,410 um                        594,292 um (+4.9%)
   overflow                        0                                 0
   hold endpoints under 10 ps      3,637 (scan 2,622, SRAM 717,      378 (scan 37, SRAM 209,
     (round 1)                       register 298)                     register 132)
   hold cells at global route      4,309 (314.4 um2)                 389 (22.6 um2; register 134,
                                                                       scan input 42, SRAM 213)
   hold repair time                1,392 s                           138 s
   setup at SS before the swaps    234 failing, worst -35.0 ps       424 failing, worst -46.6 ps
   threshold swaps                 180                               331
   after the repairs               setup met; hold met               setup 5 failing, worst -9.3 ps;
                                                                     hold met

Setup is worse at global route than in 1.0.1. On the tree, the tile banks'
write data had 24 to 60 ps of setup at SS, against 56 to 92 in run 28 with
the same clock arrivals. The launching registers' QN pins now drive the
longer scan wires too. The detailed route has so far come out better than
global route on this block, and the ECO swaps thresholds on what is left.
The release run (run 31) routed the same commit: the ECO swapped 28 cells and setup closed at +5.51 ps.
