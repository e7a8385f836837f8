Run 16: the first full pass, routed to GDS and through the whole sign-off
==========================================================================

Synthesis to the clock tree as in run 14 (up to date by content, not run
again); the route stage at commit b100bae, with the detailed router bounded to
four iterations (``-droute_end_iter 3``) and a violation report after each.
The ECO stage, the final stage, GDS and ``make signoff`` ran in a fresh clone
of branch ``release16`` (commit 7d97e4a: no hold rounds in the ECO, so that
the sign-off run fitted the working session), on the same build folder, with
``SIGNOFF_ARGS="--record -j 12"``.

Detailed route
--------------

.. code-block:: none

   iteration   time     violations after it
   0           42:56    17,921
   1           56:54     1,912
   2           about 57  1,301
   3           27:38        12   (M2 eolKeepOut 3, M2 recheck 2, M3 spacing 3, M4 short 1, V4 cut spacing 1, M5 spacing 1)
   flow: route took 12168 s (global route included), peak 28.3 GB

The fourth iteration, which run 14 never reached, took the count from 1,301
to 12. The markers after the second and third iterations confirm run 14's
density diagnosis: the 20 um squares with the most of them lie in the band
above the south macro row (x 40 to 120 um, y 40 to 60 um: 471 of the 1,301
after the third) and in the result-store channel (x 60 to 80 um, y 120 to
140 um: 138), where run 17 found the window's clock gates and the SRAM
write-data hold cells packed.

.. code-block:: none

   wire 492,732 um (M2 65,523, M3 150,234, M4 127,277, M5 82,089, M6 59,584, M7 8,021); 628,053 vias

ECO stage (fill and extraction only)
------------------------------------

Flow SDC, extracted parasitics, both corners:

.. code-block:: none

   eco: routed, extracted: slow max: 3138 failing endpoints, worst -233.7 ps, total -154.77 ns
   eco: routed, extracted: slow min: 7 failing endpoints, worst -26.0 ps, total -0.10 ns
   eco: routed, extracted: fast min: 756 failing endpoints, worst -24.8 ps, total -3.02 ns

On placement parasitics the same tree read 804 setup endpoints, -130.5 ps and
-17.05 ns, and 9 hold endpoints at FF: the flow's placement estimate is
about 100 ps optimistic on the worst path and ten times on the total. Every
repair before routing must allow for that.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` in the clone (7d97e4a): the
flow stages up to the route were up to date by content; ECO 197 s, final
440 s, GDS 15 s; then ``signoff run``. Its checks, as printed:

.. code-block:: none

   PASS  lock, placement, size, structure, grid, design, bench (20 of 20), coverage,
         equiv, crossings, macros, gatesim (24 of 24), mutants, rtl
   FAIL  antenna, power, parasitics, corners: each passed, and failed only because
         a pending row stood over it ("nothing fails under the pending row")
   OPEN  lvs          5 of 7   15 GDS wires missing; 1 short VSS to clknet_0_u_back.u_window.g_entry[28].entry_clk
   OPEN  electrical  15 of 19  slew at SS: 18 pins over 0.32 ns in each mode (worst 0.4517 ns); 19 scan ports without a buffer
   OPEN  slack       44 of 54  setup/func/SS -0.23634 ns, 3154 of 26264 endpoints, 159.7 ns in all;
                               hold misses at SS, TT and FF in func, shift and capture
                               (worst -0.043518 ns in shift and capture at SS; 640 endpoints at FF in func)
   OPEN  ir           0 of 2   drop/VDD 3.439 % (at most 2.4) at tile bank 1, drop/VSS 3.1234 % at tile bank 7
   OPEN  drc          2 of 10  V1.M2.EN.2 20,761, M3.S.6 967, M2.S.6 142, V1.S.3 9, M4.S.2 2, M2.S.2 1,
                               V4.S.1-2-3 1 (on 69 of 345 windows); 15 wires missing from the GDS
   OPEN  routing      4 of 22  Min_Area M2 14,356, Corner_Spacing M2 to M6 5,248, and the router's 12
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The note names a fault of the flow: the ECO stage extracted the routed block
and then wrote its database, and extraction drops the router's patches. The
stage now extracts in a session of its own and writes its database before it
extracts (commit b1c3242 on the same branch, 7795155 on main). A second
``make signoff`` in a fresh clone at b1c3242, on a copy of the build folder,
ran the ECO, final and GDS stages again and then the same checks:

.. code-block:: none

   OPEN  lvs          6 of 7   1 short VSS to clknet_0_u_back.u_window.g_entry[28].entry_clk on M4 at 103.632 43.740 um
   OPEN  routing      4 of 9   the router's own: V4 cut spacing 1, M2 end-of-line keep-out 3, M3 spacing 3, M4 short 1
   OPEN  drc          3 of 4   V4.S.1-2-3 1 at (98.53, 41.96) (69 of 345 windows)

and the rest as in the first run. With the patches kept, the GDS is complete,
and what is left of routing and DRC is what the router itself reported.

Neither run gave a verdict. In both, the audits behind the sdc, constrained
and exceptions checks ran for the shift and capture modes at SS for over an
hour each (the func audit took 24 minutes; on the placed database in CI all
three take under five), and the runs were stopped with the session, with
clocks, sdc, constrained, exceptions, goals, faults and record unreported.
A run of the clocks, goals and faults checks alone (``--only``, on the second
run's block, four threads) went into the same audits and was stopped as
well.

The project's own checks on the routed block (run in the first clone, as
``make signoff`` runs them):

.. code-block:: none

   scan_shift: PASS, 16 chains, 922 shift cycles (routed netlist, Icarus, 170 s); scan-shift-test fails a cut chain as it must
   reset_x: PASS on the RTL and on the routed netlist, 619 core and 449 AXI cycles checked; reset-x-test reports the planted register
   FAIL  func VDD: 102.00 mW, worst drop 39.75 mV (5.68%); func VSS 40.79 mV (5.83%), against 3%
   pass  shift VDD: 20.70 mW, worst drop 8.19 mV (1.17%); shift VSS 8.40 mV (1.20%)
   FAIL  routed utilization, 56% target             57.64% (cells 9480 with taps 91, macros 9081, core 32202 um2)
         routed standard-cell area                  9480.1 um2 with taps, 9389.3 um2 without
   pass  SLVT share, at most 35%                    5.10% (2991 of 58591 cells)
         3:2 outline at 56%, on the row grid        die 224.37 x 149.58 um (33561 um2), core 223.29 x 148.50 um

The project's IR check takes an activity of 0.25 with every clock gate open
in place of the workload's window and scales the power by 1.25 against 3%,
so its func figure (5.68%) stands above sign-off's 3.44% in the workload's
window, whose limit of 2.4% holds the same factor.

.. image:: r16_layout.png

The picture is metal 3 to metal 7 of the GDS. These figures are for the RTL
before the ready bit and the pick register's enable (runs 18 to 20); they are
not RTL-freeze figures.
