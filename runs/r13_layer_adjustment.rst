Run 13: detailed routing with the global-route layer adjustments
================================================================

The flow of commit 13636a8 (``flow/grt_pre.tcl``: adjustments 0.6 / 0.45 /
0.3 / 0.15 on M2 / M3 / M4 / M5-M7) on run 12's clock-tree database, from
the route stage on, eight threads. The global route matched the trial of
run 12:

.. code-block:: none

   M2              282381        116807           41.37%             0 /  0 /  0
   M3              551875        250866           45.46%             0 /  0 /  0
   M4              556954        217047           38.97%             0 /  0 /  0
   M5              786522        132034           16.79%             0 /  0 /  0
   M6              601998         97918           16.27%             0 /  0 /  0
   M7              653806          3301            0.50%             0 /  0 /  0
   Total          3433536        817973           23.82%             0 /  0 /  0

The detailed router's first iteration against run 12's, at the same points
(violations found so far, and elapsed time; this run shared the machine with
a CI run of the repository for its first 25 minutes):

.. code-block:: none

   point    run 12 (platform 0.25)     run 13 (grt_pre.tcl)
   30%       4,327   8 min 13 s          3,263   7 min 17 s
   50%       4,327  18 min 26 s          3,263  16 min 54 s
   60%       8,685  27 min 31 s          5,965  25 min 55 s
   80%      11,465  37 min 37 s          7,979  34 min 54 s
   90%      11,465  50 min 46 s          7,979  50 min 24 s

About 30% fewer violations at each point, in about the same time. The run
was stopped with the working session at 90% of its first iteration, before
that iteration's total and before its later iterations; whether the router converges in time is
the next run's to show.
