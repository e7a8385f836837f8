Run 20: the pick register by an enable, setup repair on the tree
=================================================================

Commit cc007ba (synthesis to the clock-tree stage, eight threads): the RTL of
runs 18 and 19 with the pick register loaded by an enable in place of its
clock gate, and the clock-tree stage of run 19 with a setup repair on the
built tree ahead of the hold cells. The ready-bit change and this one are in
the RTL that the next full pass takes.

The setup repair found 201 endpoints and stopped gaining after a few moves
(eight cells resized, 312 s):

.. code-block:: none

   [INFO RSZ-0094] Found 201 endpoints with setup violations.
          0* | ... | -41.365 |  -963.1 | -2489.2 | 201 | u_back.u_window.g_entry\[54\].row_q\[48\]$_DFF_P_/D
         16* | ... | -23.180 |  -890.5 |   -62.6 | 201 | u_front.u_assembler.u_spare_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT

On the stage's database (9,484 hold cells, 15 minutes for the stage), flow
SDC, placement parasitics:

.. code-block:: none

                      run 14 (before the RTL changes)    run 20
   slow max           804 endpoints, -130.5 ps,          61 endpoints, -23.2 ps, -0.31 ns
                      -17.05 ns
   slow min           0 endpoints                        1 endpoint, -8.1 ps
   fast min           9 endpoints, -1.5 ps               10 endpoints, -8.4 ps
   design area        18,561 um2 (58%)                   18,087 um2 (56%)
   hold cells         11,298                             9,484
   cell area in 5 um bins over 60%   45.3%               38.8%

   u_back.u_window.g_entry[54].row_q[48]$_DFF_P_/D   1214.94  1238.15  -23.21 (VIOLATED)

Global route of the stage's database (three threads, outside the stage): no
overflow, 23.35% of the resources, 566,292 um of wire (run 14: 25.16%,
607,594 um).

Core-clock group means at SS after the balance: 427.5, 420.7, 438.6 and
428.5 ps.

These are placement parasitics, which read run 16's routed block about
100 ps optimistic on its worst path (-130.5 against -233.7 ps extracted). The
next full pass has to start its repairs from a parasitic estimate that
matches extraction, or keep that much margin.

.. image:: r20_clock_tree.png

Not done in this run: detailed routing and the sign-off command's checks. The
CI checks on its placed database (placement check in every mode, floorplan
check, both planted-fault tests, ``signoff run --early``) passed.
