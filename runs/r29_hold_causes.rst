Run 29: the causes of hold repair in release 1.0.1
===================================================

What was run
------------

``make -j6 hold-causes CAUSES_RESULTS=<run 28's results>`` at a944503, on the
databases that run 28 (the release run of 1.0.1, commit 30aea52) left in its
build folder: the tree before any hold repair (``4_1_cts_tree.odb``), the tree
stage's result (``4_cts.odb``), the global route before and after its repairs
(``5_1_grt_plain.odb``, ``5_1_grt.odb``) and the final database with its
extracted SPEF (``6_final.odb``). ``flow/hold_causes.tcl`` times every hold
check of the flow's SDC (every mode's paths, ``scan_en`` and ``test_mode``
free, as the hold repair times them) at one corner in a session of its own,
with the placement estimate, the global route (the database routed again
with the flow's layer capacities) or the SPEF. For each check it writes the
hold slack, the library hold time, the early clock arrival at the launching
and the capturing clock pins, the setup slack through the endpoint, the leaf
net of each clock pin and the clock gate or multiplexer above it, and the
distance from the launching pin. ``flow/hold_causes.py`` reduces the files;
slacks are in ps and include the SDC's 8 ps of hold uncertainty and 5% OCV.
An endpoint clocked by two clocks in the flow's SDC keeps its worse check.

How much buffering release 1.0.1 has
------------------------------------

The hold repair runs twice: after the tree (placement parasitics, margin
5 ps, four rounds) and after global route (margin 10 ps, four rounds). Both
stages' cells stay in the released block (counted by name on run 28's
``6_final.odb``: 9,556 ``hold_fix_*`` and 4,309 ``grt_hold_*`` cells).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - register
     - scan input
     - SRAM input
     - area (um2)
   * - after the tree
     - 9,556
     - 1,939
     - 3,954
     - 3,663
     - 709.7
   * - after global route
     - 4,309
     - 310
     - 2,714
     - 1,285
     - 314.4
   * - both
     - 13,865
     - 2,249
     - 6,668
     - 4,948
     - 1,024.1

The 13,865 cells are 22.8% of the block's 60,807 cells and 11.1% of its
9,239.96 um2 of cell area. The 1.0.1 figure of 4,309 cells counted the global
route's stage alone.

Endpoints under 0, 5 and 10 ps of hold slack at FF, flow SDC:

.. code-block:: none

   database                  parasitics   under 0   under 5   under 10  (register, scan input, SRAM under 10)
   4_1_cts_tree (no repair)  placement      3,089     5,256     7,267   (798, 5,331, 1,138)
   4_cts (tree's repair)     placement         81       204     3,410   (216, 2,620, 574)
   5_1_grt_plain             global route     546     1,207     3,546   (194, 2,629, 723)
   5_1_grt (after repair)    global route       1        26       407   (42, 287, 78)
   6_final                   extracted          0        21       520   (125, 375, 20)

So the tree's repair, aiming at 5 ps, left 2,620 scan inputs between 5 and
10 ps, and the global route's repair, aiming at 10 ps, gave them a second
cell.

Scan inputs
-----------

On the tree before repair, 12,549 of the 12,565 SI pins are fed by the
previous flop's QN (the other 16 by a scan_in port).

.. code-block:: none

   capture minus launch clock arrival at FF (ps): p0 -67.7, p10 -3.9, p50 0.0, p90 3.9, p100 43.5
     [,-20) 77; [-20,-10) 477; [-10,-5) 507; [-5,0) 5,053; [0,5) 5,367; [5,10) 498; [10,15) 395;
     [15,20) 92; [20,30) 67; [30,50) 16
   neighbours on one leaf net:                     3,329 links, 0 under 10 ps
   different leaves under one clock gate or root:  7,887 links, 4,316 under 10 ps, 1,071 under 0
   different clock gates or roots:                 1,333 links, 1,002 under 10 ps, 263 under 0
   SI hold time at FF: p10 4.6, p50 4.9, p90 6.2 ps
   clock pin to SI (clock to QN and the wire): p10 29.9, p50 32.4, p90 76.0 ps
   QN to SI distance: p10 0.9, p50 2.2, p90 4.5 um (p100 146)
   the 5,318 links under 10 ps: skew p10 -2.8, p50 +0.5, p90 +10.2 ps;
     their slack with the skew taken out: p10 -0.2, p50 3.8, p90 7.9 ps

The cause is the chain order, not the flop or the wire. The snake order of
the global placement stitched 9,220 of the links between flops on different
leaf nets. Between two leaves, hold sees the nominal skew of the two leaf
buffers (within +-5.5 ps for nine links in ten). It also sees the on-chip
variation of the clock path that the two flops do not share, since the
reconvergence credit stops where their paths part. Even with the skew taken
out, such a link lies a median 3.8 ps above zero, under the 10 ps margin. A
link inside one leaf shares the whole clock path and never came under 10 ps.
The group stagger plays no part: a chain stays in its group.

SRAM inputs
-----------

Every fakeram input has a 50 ps hold time at every corner. With the clock
taken one buffer level above the registers' leaf net for every macro, each
macro's clock arrived after its launching registers' (mean of the launching
clock pins):

.. code-block:: none

   macro              inputs  worst/median hold (FF)  clock vs launch FF   SS      worst setup at SS by pin
   result store 0       264   -74.3 / -69.1           +54.8               +58.9   addr 103.4, ce 139.2, wd 642.5, we 142.1
   result store 1       264   -44.6 / -38.4           +27.0               +30.5   addr 95.1, ce 96.6, wd 609.0, we 113.6
   tile bank 0           74   -85.1 / -79.1           +65.8               +83.2   addr 159.6, ce 172.7, wd 87.5, we 443.8
   tile bank 1           74   -80.5 / -74.6           +59.6               +77.7   addr 149.9, ce 162.5, wd 88.7, we 435.0
   tile bank 2           74   -92.0 / -80.2           +75.0               +93.7   addr 142.6, ce 166.7, wd 92.0, we 446.1
   tile bank 3           74   -73.8 / -64.8           +63.9               +82.8   addr 129.6, ce 156.5, wd 65.3, we 433.4
   tile bank 4           74   -62.2 / -54.9           +47.8               +68.3   addr 167.1, ce 229.9, wd 77.6, we 529.1
   tile bank 5           74   -58.1 / -52.2           +46.7               +65.9   addr 164.9, ce 226.7, wd 72.5, we 527.9
   tile bank 6           74   -66.3 / -56.4           +56.8               +79.2   addr 117.8, ce 215.6, wd 64.0, we 527.5
   tile bank 7           74   -56.6 / -45.4           +51.5               +72.4   addr 108.9, ce 200.6, wd 56.0, we 515.7
   density buffer        39   -17.9 / -6.3            +16.9               +25.0   addr 123.5, ce 188.3, wd 329.0, we 425.2

The comment in the 1.0.1 flow said the one-level tap clocks the SRAM about
30 ps before its registers. On the built tree it clocks every macro 17 to
75 ps (FF) after them, because the tap's buffer drives the long wire to the
macro's clock pin. Each SRAM input then needs 60 to 100 ps of delay at FF,
and took 4.3 cells on average (4,948 for 1,138 inputs). The macros differ by
up to 58 ps at FF with the same rule, and their setup room differs too. The
result stores' write data has over 600 ps, their address about 100 ps. The
tile banks' write data has 56 to 92 ps, and it binds.

Register inputs
---------------

798 register endpoints were under 10 ps on the tree before repair.

- 515 are launched by input ports, whose minimum input delay of 0 counts
  from the mean clock arrival (the specification's budgets): ``ret_data``
  256, ``axi_rdata`` 128, ``cmd_data`` 64, ``stamp_data`` 48, others 19;
  median -32.1 ps. Their capturing registers are clocked after the mean.
- 283 are launched by registers. 273 of these cross from one clock gate or
  root to another, with skews of +40 to +95 ps at FF:

  .. code-block:: none

        129 root -> u_front.u_fetch.u_beat_gate.u_icg               skew +67.3 ps (median)
         58 u_front.u_assembler.u_out_gate.u_icg -> root            +53.3
         33 u_front.u_assembler.u_out_gate.u_icg -> u_back.u_shader_if.u_quad_gate.u_icg  +39.9
         32 u_back.u_window.u_payload_gate.u_icg -> u_back.u_upsampler.u_quad_gate.u_icg  -5.4
          6 u_axi_mux.u_mux -> root (AXI flops into the core synchronizers' first stages,
            a same-clock path under the group 0 scan clock in the test modes)  +94.9

  The worst is -49.9 ps, on the six synchronizer inputs. The AXI tree
  clocks at 127 ps and the core root leaves at 222 ps (FF). The tree builder
  balances the gated subtrees against the free leaves only coarsely, and the
  skew follows which subtree a path starts and ends in.

The 10 ps margin at global route
--------------------------------

The hold slack of each endpoint on the extracted final database, minus its
slack on the global route after repair (endpoints under 30 ps at global
route, FF):

.. code-block:: none

   all         14,783  p0 -23.0, p1 -8.3, p5 -4.5, p10 -3.1, p50 -0.6, p90 +2.2, p100 +27.7
               beyond -10 ps: 71; -10 to -6: 316; -6 to -4: 549
   scan input  12,104  p1 -7.5, p5 -4.2, p50 -0.6
   SRAM input     558  p1 -12.4, p5 -6.0, p50 +6.5
   register     2,121  p1 -9.8, p5 -6.0, p50 -1.1

From the tree's placement estimate to the global route (before its repair):
all p1 -12.7, p50 +0.4; scan inputs p50 +0.4; SRAM inputs p10 -13.2, p50
-9.0; registers p50 +0.8.

One endpoint in a hundred loses more than 8.3 ps from global route to the
extracted block, and 71 lose more than 10. With the ECO's hold rounds off
(they stalled the router in run 26), the 10 ps margin is what keeps hold met
after extraction. So the measured spread does not support a smaller margin,
and the margin stays. The tree's own margin of 5 ps, against the global
route's 10, is what put the second cell on 2,620 scan inputs.

What these figures led to
-------------------------

Commit a944503; the trial on run 28's placement is run 30:

- scan chains ordered by the built tree (``flow/scan_order.tcl``);
- each SRAM's clock tap timed and chosen per macro (``flow/cts_post.tcl``);
- the tree's hold margin equal to the global route's (10 ps), in six rounds;
- the delay cell of least area that covers the need (HB1xp67 in place of
  BUFx2 for needs up to 38 ps).

Not changed: the register skews between gated and free subtrees, and the
ports' minimum delays (the specification's).
