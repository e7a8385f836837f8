Run 11: the balanced tree, and a hold repair that a limit did not stop
======================================================================

The flow of commit 4b56d7f (core-clock groups balanced after the tree, hold
repair limited to 1,500 iterations) on the placement of run 8, before the
pick-gate change of the RTL. The balancing step measured the groups and put
one BUFx24 ahead of each of the two early multiplexers:

.. code-block:: none

   cts_balance: group 0  2469 registers, mean latency 446.4 ps at the slow corner
   cts_balance: group 1  3156 registers, mean latency 434.6 ps at the slow corner
   cts_balance: group 2  3041 registers, mean latency 426.4 ps at the slow corner
   cts_balance: group 3  3139 registers, mean latency 415.2 ps at the slow corner
   cts_balance: group 2 was 20.0 ps early: 1 buffers before its multiplexer
   cts_balance: group 3 was 31.2 ps early: 1 buffers before its multiplexer
   cts_balance: group 0  2469 registers, mean latency 446.8 ps at the slow corner
   cts_balance: group 1  3156 registers, mean latency 434.9 ps at the slow corner
   cts_balance: group 2  3041 registers, mean latency 450.3 ps at the slow corner
   cts_balance: group 3  3139 registers, mean latency 439.9 ps at the slow corner

The spread of the group means fell from 31 ps to 15 ps. The tree differs from
run 9's (the means are 50 ps longer), so the delays that the step chooses are
measured on each tree, never carried over.

Hold repair started from about the same figures as in run 9 (most failing
endpoints are SRAM inputs and scan inputs, which the group skew does not
touch) and went past its limit of 1,500 iterations:

.. code-block:: none

   [INFO RSZ-0046] Found 9626 endpoints with hold violations.
      0 |   0 |    0 | 0 | +0.0% | -105.333 | -118105.016 | u_back.u_window.g_entry[31].cov_q[12]$_DFF_P_/SI
   1550 | 240 | 3045 | 0 | +1.7% |  -41.470 |  -21638.867 | u_back.u_tile_memory.g_bank[0].u_sram.u_macro/wd_in[45]

The iteration limit is read only between passes of the repair, as is the
buffer limit tried next (run 12's first attempt). The run was stopped; the
flow now makes one pass.
