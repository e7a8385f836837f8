Run 14: hold repaired after the tree by delay cells; detailed routing too slow to finish
==========================================================================================

Synthesis to placement as in runs 12 and 13 (the content of commit b62de6c,
up to date by content and not run again); the clock-tree stage and routing at
commit 5a9d357. Eight threads up to the tree, twelve for global and detailed
route (``flow/flow.mk`` pins both).

Hold repair after the tree
--------------------------

The resizer's hold repair stalls inside its first pass on this block (runs 9,
11 and 12). ``flow/hold_fix.tcl`` replaces it: each round times the design
once, and for every endpoint whose hold slack at either corner is under the
margin it walks the shortest path back from the endpoint and puts delay
cells (BUFx2, HB1 to HB4 from a menu with their delays) in front of the first
gate input whose worst setup slack through that pin leaves room. The SRAM
write-data pins show why: their short path from the data register meets the
long select path only at the last gate, so the endpoint pin itself had
60.6 ps of setup slack and the data input of that gate 680.7 ps (run 13's
tree, placement parasitics).

Trials on run 13's clock-tree database (placement parasitics, flow SDC):

.. code-block:: none

   delay cell at the endpoint only (HB4, 4 rounds)   1,997 -> 489 endpoints failing at FF, 447 had no setup room
   first input with room on the path (4 rounds)      1,997 -> 1 endpoint at 0.0 ps, 2,931 cells, 168 s;
                                                     setup 798 -> 798 endpoints, -130.5 ps, TNS -17.02 ns

In the clock-tree stage of this run, with a 5 ps aim over the SDC's 8 ps of
hold uncertainty and 20 ps of setup kept for routing (``CTS_HOLD_MARGIN``,
``CTS_SETUP_RESERVE``). A first start at 15 ps took 9,653 endpoints and
10,103 cells in its first round and was stopped.

.. code-block:: none

   hold_fix: round 1: 6476 endpoints under 5 ps (fast 6474, slow 2108)
   hold_fix: round 1: 6805 cells at 6468 pins (8 endpoints share one), 0 endpoints in part for setup, 0 without setup room, 0 ports left
   hold_fix: round 2: 2256 endpoints under 5 ps (fast 2256, slow 275)
   hold_fix: round 3: 1512 endpoints under 5 ps (fast 1512, slow 18)
   hold_fix: round 4: 887 endpoints under 5 ps (fast 887, slow 0)
   hold_fix: 11298 cells inserted in all
   flow: cts took 1691 s

Each round mends about two thirds of what is left: the menu's delays were
read at SRAM pins, and a cell in front of a flop's D pin is faster. On the
stage's database, read again with placement parasitics:

.. code-block:: none

   fast min: 9 endpoints, worst -1.5 ps, total -0.01 ns
   slow min: 0 endpoints
   slow max: 804 endpoints, worst -130.5 ps, total -17.05 ns
   hold cells 11298, area 831.7 um2; design area 18561 um^2, 58% utilization

Hold at both corners is repaired on placement parasitics at a setup cost of
six endpoints and 0.03 ns; the price is 11,298 cells (4.5% of the area).

Checks on the clock-tree database
---------------------------------

``signoff run ... --only size,structure,crossings,gatesim,equiv,rtl -D final=4_cts -j 3``:

.. code-block:: none

   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  crossings    8 of 8 items passed, 246 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 706 s

rtl again rests 56 of 39,295 compare points on random cycles. With
``--only placement,macros,grid,...``: placement, grid and macros pass; sdc,
constrained and exceptions stopped with "extraction found no routed net"
(they need the routed database), and goals needs the bench's figures, which
that selection did not run.

The project's scan shift simulation on the stage's netlist
(``write_verilog`` of ``4_cts.odb``, ``make scan-shift SCAN_NETLIST=...``):
all sixteen chains pass (922 shift cycles, 167 s). ``make targets`` on the
same database:

.. code-block:: none

   FAIL  routed utilization, 56% target             57.64% (+1.64 points; cells 9480 with taps 91, macros 9081, core 32202 um2)
   pass  SLVT share, at most 35%                    5.10% (2991 of 58591 cells; L 27512, R 28088, SL 2991)
         3:2 outline at 56%, on the row grid        die 224.37 x 149.58 um (33561 um2), core 223.29 x 148.50 um (550 rows)

These are the clock-tree database's figures, not routed ones.

.. image:: r14_clock_tree.png

The picture (macros grey, flops blue, logic and hold cells green, clock gates
and clock buffers red) shows the cells packed at the placer's target density
in a band across the left and centre of the die, with empty core left below
it and between the lower macros.

Global route
------------

No overflow, 607,594 um, 59,422 nets, 202 s:

.. code-block:: none

   M2              282381        120380           42.63%             0 /  0 /  0
   M3              551875        250873           45.46%             0 /  0 /  0
   M4              556954        221287           39.73%             0 /  0 /  0
   M5              786522        150229           19.10%             0 /  0 /  0
   M6              601998        107111           17.79%             0 /  0 /  0
   M7              653806         14157            2.17%             0 /  0 /  0
   Total          3433536        864037           25.16%             0 /  0 /  0

Detailed route: stopped
-----------------------

.. code-block:: none

   iteration   time     violations after it
   0           34:04    17,921 (9,931 without the rechecks)
   1           53:39     1,912
   2           44:40     1,301
   3           stopped at 50% after 13:54, 1,019 violations found so far

After the second iteration, M1 to M5 (M1 only spacing to pins):

.. code-block:: none

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6
   CutSpcTbl            0      0      0     51      0     32      0      5      2
   EOL                  0     36     12      0     26      0      3      0      0
   Metal Spacing       78     19    208      0     58      0      5      0      0
   Recheck              4    185    102      0      7      0      0      0      0
   Short                0     18     42      1     24      0      1      0      0
   eolKeepOut           0    225     40      0    105      0     12      0      0

The first three iterations took 34, 54 and 45 minutes on twelve threads, the
fourth was at half-way after 14 minutes, and the third removed a third of
what the second had left. At that pace the router would not have ended in
time for the ECO, GDS and the sign-off run in the working session, and it was
stopped in its fourth iteration to land the session's work. No routed
database, GDS or sign-off run came of this run.

ECO stage, tried without a routed database
------------------------------------------

``flow/eco.tcl`` up to the incremental global route, on run 13's
global-route database with placement parasitics in place of the extraction:
global-route parasitics read 2,716 setup failures (-219.6 ps, TNS -99.3 ns)
and 4,159 hold failures at FF (-68.3 ps) where placement parasitics read 798
and 2,000, so the ECO repairs on the extracted parasitics. Six rounds of
``hold_fix_run`` are its setting; in the trial, four rounds took 7,876
endpoints under 10 ps to 682 with 12,446 cells in 121 s. ``insert_buffer``
stopped there on a floating-point exception in the detailed placer until
``detailed_placement`` ran once before it (a single insertion then passed).
The stage has not run on a routed database.

Cell density after the tree
---------------------------

Standard-cell area over the free area of each 5 um bin of the clock-tree
database (bins at least half free of macros; a throw-away ``openroad
-python`` count, not a project check):

.. code-block:: none

   density   bins        density   bins
    0-10%     338         50-60%    240
   10-20%      26         60-70%    123
   20-30%      40         70-80%     43
   30-40%      53         80-90%     35
   40-50%      87         90-100%    31
   cell area in bins over 60%: 4251 of 9389 um2 (45.3%)

The same count on the placed database (``3_place.odb``) of the same run:

.. code-block:: none

   density   bins        density   bins
    0-10%     348         40-50%    170
   10-20%      35         50-60%    343
   20-30%      62         60-70%     16
   30-40%      42
   cell area in bins over 60%: 243 of 7814 um2 (3.1%)

The placer packed the cells at its target density of 0.56 where the logic
wants them and left a third of the free bins nearly empty; the clock tree and
the hold cells (1,575 um2 between the two databases, 832 of it hold cells),
put in at their loads after placement and only legalised, took 45% of the
cell area into bins over 60%, and 66 bins over 80%.

Next
----

- Detailed routing has to end within a session. Its time and its M2
  end-of-line and M1 spacing violations point at the cells packed side by
  side in that band (not confirmed: the router wrote no marker locations
  before it was stopped). A lower placement density, so that the band stays
  under about 60% with the hold cells in (the core has room: 9,480 um2 of
  cells with taps in the 23,121 um2 of core that the macros leave, channels
  and keep-outs included), and a site of padding beside each cell are the
  next trial, judged by the first iteration's violations and time, with the
  iterations capped so that a database always comes out. Run 15 tried both
  up to the tree: the cells spread, and setup lost 17 ns of total negative
  slack at placement and 41 ns after the tree (:doc:`r15_density_trial`).
- Then the ECO stage on that database, the final stage, GDS and
  ``make signoff``.
