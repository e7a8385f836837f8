Run 8: hold repair with the three fixes of runs 5 to 7
======================================================

The flow of commit 582bef3: the window entry gates enabled from the busy
flags (run 5), a clock buffer for each SRAM (run 7) and the AXI-domain flops
at the end of group 0's last chain (run 7). The placement was made again from
synthesis. Hold repair after the tree, with the platform's hold buffers still
barred, started from the same figures as every later run on this placement:

.. code-block:: none

   [INFO RSZ-0046] Found 9476 endpoints with hold violations.
      0 |   0 |    0 | 0 | +0.0% | -103.192 | -116824.250 | u_back.u_result_store.g_macro[0].u_sram.u_macro/wd_in[190]
   1540 |   0 | 5021 | 0 | +2.1% |  -63.311 |  -42227.973 | u_back.u_tile_memory.g_bank[2].u_sram.u_macro/wd_in[28]

(The slack figures include the 15 ps hold margin.) The worst endpoint moved
through the run and the total kept falling, so the repair was converging,
but slowly: about three buffers an iteration, most of them at the 1,056 SRAM
write-data inputs, which need 50 ps of hold at every corner. The run ended
with the working session before it reached routing. What it decided: the
hold buffers (``HB*xp67``), which the platform bars together with every other
``*xp*`` cell, are freed for the hold repair after the tree.
