Run 9: hold buffers freed, and the skew between the core-clock groups
=====================================================================

The flow of commit b81146a on the placement of run 8: the hold buffers are
freed before the hold repair, and the tree as built is saved
(``4_1_cts_tree.odb``) so that ``make tree-report`` can sort its failing
endpoints by kind before any repair. Flow SDC, placement parasitics, 5%
derates and 27 ps of setup uncertainty:

.. code-block:: none

   report_tree: fast  min flop D                 endpoints    514  worst    -49.4 ps  total      -17.4 ns
   report_tree: fast  min scan in                endpoints    622  worst    -48.0 ps  total       -5.8 ns
   report_tree: fast  min sram addr_in           endpoints     21  worst    -36.5 ps  total       -0.3 ns
   report_tree: fast  min sram wd_in             endpoints   1056  worst    -45.4 ps  total      -34.4 ns
   report_tree: slow  min flop D                 endpoints    378  worst    -72.2 ps  total      -23.9 ns
   report_tree: slow  min scan in                endpoints    387  worst    -78.2 ps  total       -3.2 ns
   report_tree: slow  max clock gate             endpoints      9  worst   -142.1 ps  total       -0.4 ns
   report_tree: slow  max flop D                 endpoints    863  worst    -64.4 ps  total      -14.8 ns
   report_tree: slow setup into SRAM worst 82.5 ps at u_back.u_result_store.g_macro[0].u_sram.u_macro/addr_in[4]
   report_tree: slow setup out of SRAM worst 317.0 ps at u_front.u_selector.b_density_q[1]$_DFF_P_/D

Hold repair with the hold buffers freed went about twice as far for the same
number of iterations as in run 8:

.. code-block:: none

   1470 | 238 | 2960 | 0 | +1.7% | -39.868 | -21345.938 | u_back.u_tile_memory.g_bank[0].u_sram.u_macro/wd_in[45]

That took about 15 minutes; the next 70 iterations took 28 minutes more, and
the run was stopped. The flow now stops the repair after 1,500 iterations
and leaves the rest to the routed database.

The worst setup path after the tree runs from a register of group 1 to one of
group 3, launched at 454 ps of clock latency and captured at 336 ps (slow
corner), so that 118 ps of the cycle went to skew between the groups. Mean
capture latency of the registers behind each core-clock multiplexer, at the
slow corner (a scratch measurement from every endpoint's capture clock):

.. code-block:: none

   group 0   2,469 registers   mean 392.3 ps
   group 1   3,156 registers   mean 385.6 ps
   group 2   3,041 registers   mean 354.5 ps
   group 3   3,139 registers   mean 344.8 ps

The tree builder balances the four multiplexers' trees only coarsely. The
flow's ``cts_balance.tcl`` now measures these means after the tree and puts
BUFx24 cells ahead of the early multiplexers' functional inputs (two each for
groups 2 and 3 on this tree), which brought the means to 385.9, 392.7, 401.0
and 392.0 ps on the same database.

Clock gates are clocked about 100 ps before the registers behind them (group
0: gates at 304 ps, registers at 390 ps), so an enable that comes from deep
logic misses setup. The nine failing gate enables, worst -142 ps at
``u_back.u_window.u_pick_gate`` (the pick register's gate, enabled by the
round-robin grant) and -60 ps at ``u_back.u_store_out.u_colour_gate``, are
left for an RTL change.

A run with the repair capped but without the balancing (run 10) was stopped
during its hold repair in favour of the balanced tree.
