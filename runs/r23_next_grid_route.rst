Run 23: the frozen outline and the denser grid, to detailed route
===================================================================

Branch ``next-grid`` (not merged): the outline fixed at RTL freeze (die
223.56 x 149.04 um, core 0.54 to 223.02 by 0.54 to 148.5 um), the power grid
with M8 and M9 pairs and M7 stacks every 6.25 um, the sign-off IR sources on
every strap under each bump's pad, the tree's hold margin at 5 ps and the
ECO's hold rounds on. RTL as frozen (cc007ba's RTL). Eight threads up to the
clock tree, twelve for the route stage; no ECO, final or GDS stage was run.

First attempt: the router found no way into the result store's pins
----------------------------------------------------------------------

The route stage on the first tree of this outline (commit ec2fbc3) stopped in
the router's first iteration, at 20% after 10 minutes:

.. code-block:: none

   [ERROR DRT-0255] Maze Route cannot find path of net u_back.u_result_store.g_macro\[1\].u_sram.read_data\[100\] in worker of routeBox ( 95760 103740 ) ( 99750 107730 ).
   Error: detail_route.tcl, 54 DRT-0255

The macros flush with the north edge stood at y 101.70 um (result store)
and 106.50 um (north banks): the macro script had moved them back inside the
core by the exact overshoot of ``place_macro``'s track snap, which on this
core top is not a whole M4 pitch (48 nm), so their M4 pins (24 nm high) lay
between tracks. On run 21's outline the same shift happened to be whole
pitches. The macro script now moves a macro back by whole pitches of its pin
layer (y 101.664 and 106.464 um), and the floorplan check asks every macro
signal pin to sit on a track of its layer: on the first floorplan it read
626 of 2,218 pins on tracks, on the second and on run 21's 2,218 of 2,218
(commits 69e1770 on the branch, bc73a8d on main).

Second attempt (commit 69e1770)
-------------------------------

.. code-block:: none

   floorplan 142 s, global place 842 s, place 117 s, floorplan check 39 of 39
   clock tree 714 s: setup repair on 63 endpoints; hold_fix 9,556 cells in four rounds,
     1,115 endpoints still under 5 ps at the fast corner after the fourth
   global route: no overflow, 23.39% of resources, 566,305 um
     (M2 39.40%, M3 41.53%, M4 36.43%, M5 16.82%, M6 16.11%, M7 0.86%)
   detailed route, four iterations (twelve threads; the project's CI ran beside the second):

   iteration   time     violations after it    (run 21)
   0           36:51    17,215                 17,580
   1           52:53     1,881                  1,889
   2           41:30     1,023                  1,049
   3           24:29        36                     14
   route stage 9,977 s, peak 31.4 GB; wire 456,649 um; 589,096 vias

   after iteration 3 (M1 M2 M3 M4 M6 M7):  spacing 1 0 3 2 1 4, recheck 0 5 6 1 0 0, short 0 0 1 0 1 6

Ten of the 36 are on the north edge at y 148.92 um (x 85 to 92 um): return
data pins on M7 (and one on M6) against VDD. The grid's last VDD straps of
M7, M8 and M9 had their centre lines inside the core but their edges up to
148.92 um, past the core top (148.5 um), where the pins stand. The grid now
places only the pairs that fit inside the core (``-number_of_straps``,
commit 4d6b25b on the branch); its floorplan, built alone, has no M7, M8 or
M9 strap past the core. Other clusters: M2 to M4 rechecks at (92.6, 125.5)
um, beside the result store's west pins, and a few single spacings. Not
routed again in this session.

IR drop on the denser grid
--------------------------

On this routed database, before any ECO (extracted with the flow's rules in
a session of its own, 30 s):

.. code-block:: none

   make ir (1.25 times the peak, 3% per rail; activity 0.25, every clock gate open):
     func  VDD 91.60 mW, worst drop 12.94 mV (1.85%)   pass    (run 22: 4.24%)
           VSS worst rise 11.93 mV (1.70%)              pass    (run 22: 4.33%)
     shift VDD 18.70 mW, 2.65 mV (0.38%), VSS 2.44 mV (0.35%)   pass
   signoff run --only ir,routing -D final=5_2_route (the workload's peak window, 2.4%):
     VDD worst drop 6.96 mV, 0.99%                      (run 22: 3.451%)
     VSS worst drop 8.08 mV, 1.15%                      (run 22: 3.140%)
     the ir check passed both drop items; its third item failed only on the branch's
     pending row for ir, under which nothing failed any more (971 s)
     routing: 4 of 13 items passed; the misses include the north pins on M7 against VDD
     (EolKeepOut 2, spacing 4), M2 end-of-line keep-outs at (155.7, 102.4) um, and a
     VSS short to a window entry's clock net on M3 at (71.2, 51.8) um

The SRAM figures are the stated powers on typical-only models: estimates. The
grid of 4d6b25b drops the last VDD pair on the north and east edges and was
not analysed.

Layout
------

.. image:: r23_clock_tree.png

The clock-tree database of the second attempt (``flow/picture.py``): macros
grey, flops blue, clock cells red, other cells green.

Next
----

The floorplan and everything after it run again for the grid fix; the ECO
stage then repairs hold on the extracted block and routes again with the
router's four passes.
