Runs 18 and 19: the window's ready bit, to the clock tree and global route
===========================================================================

Run 14's setup loop ran from a window row register through the OR of the row,
the eligibility, the round-robin pick and the grant back to the rows (-97.2 ps
on row registers in run 12's tree report) and to the pick register's gate
enable (-130.5 ps). The RTL now registers each entry's eligibility a cycle
ahead in a ready bit (design review case 16), so that the OR of the row lies
beside the pick. Run 18 took that RTL with run 17's clock-tree changes through
synthesis, placement, the clock-tree stage and a global route (commit b30ec4b,
eight threads for the flow stages, three for the global route outside the
stage).

Placement, flow SDC, ideal clocks, placement parasitics, the same throw-away
script for both:

.. code-block:: none

                   run 14 (before the ready bit)        run 18
   slow max        41 endpoints, -43.0 ps, -0.63 ns      0 endpoints, worst +30.5 ps (row_q)
   fast min        28 endpoints, -7.1 ps                 4 endpoints, -5.0 ps
   design area     16,986 um2                            16,813 um2

After the tree and its hold repair (9 minutes for the stage, against 28 for
run 14; 10,725 hold cells), clocks propagated:

.. code-block:: none

   slow max   158 endpoints, worst -75.2 ps, total -2.17 ns
   slow min     1 endpoint,  -14.5 ps
   fast min    15 endpoints, -12.2 ps

   u_back.u_tile_memory.g_bank[3].u_sram.u_macro/wd_in[54]  1176.81  1251.98  -75.16 (VIOLATED)

The worst path ends at a tile bank's write data through a hold cell that the
repair had put at the SRAM pin. Standing outside the macro's keep-out, the
cell drives the wire across it, and took 166.7 ps at SS with a 272 ps slew
where its entry in the repair's menu says 91.2:

.. code-block:: none

   place6623/Y (BUFx10_ASAP7_75t_L)                   44.17  1030.13 ^
   hold_fix_2405_11346/A (HB1xp67_ASAP7_75t_R)        43.97  1074.10 ^
   hold_fix_2405_11346/Y (HB1xp67_ASAP7_75t_R)       166.74  1240.85 ^
   u_back.u_tile_memory.g_bank[3].u_sram.u_macro/wd_in[54]  11.13  1251.98 ^

At every SRAM the write side was short of setup and over-repaired for hold
(worst slack at the inputs, per macro):

.. code-block:: none

                          setup at SS   hold at FF
   result store 0         -15.4 ps      +61.8 ps
   result store 1         +18.8 ps      +46.8 ps
   tile banks 0 to 3      -34.6, -21.8, -51.5, -75.2 ps     +41.0, +34.8, +47.6, +35.7 ps

Global route of run 18's tree: no overflow, 24.83% of the resources,
598,553 um of wire.

Run 19 repeated the clock-tree stage on run 18's placement with two changes
(commit 90efc55): the hold repair puts no
delay cell at an SRAM pin that has a gate before it, and an SRAM whose inputs
have under 30 ps of setup with the early clock takes its clock beside the
leaf buffers (none had, before the hold cells went in). 9,923 hold cells, 11
minutes:

.. code-block:: none

   slow max    94 endpoints, worst -62.2 ps, total -1.15 ns
   slow min     2 endpoints, -14.5 ps
   fast min    15 endpoints, -12.2 ps

   u_back.u_window.u_pick_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   1114.43  1176.64  -62.22 (VIOLATED)
   u_back.u_window.g_entry[32].row_q[22]$_DFF_P_/D            1199.82  1234.97  -35.15 (VIOLATED)

The ready bit took the worst setup slack after the tree from -130.5 ps to
-62.2 ps and the total from -17.05 ns to -1.15 ns. The pick register's gate
enable still fails, because the gate's clock is the root of its subtree and
arrives early; the register now loads by an enable instead (run 20). The row
registers remain 35 ps short, which the setup repair that the clock-tree stage
now runs ahead of the hold cells is meant to take.

The picture is run 19's clock-tree database (macros grey, flops blue, logic
and hold cells green, clock cells red): 45.0% of the cell area in 5 um bins
over 60%, 23 bins over 80%.

.. image:: r19_clock_tree.png

Not done in these runs: detailed routing, and the sign-off command's checks.
