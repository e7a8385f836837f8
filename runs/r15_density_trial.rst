Run 15: trial of a lower placement density with padding, judged at placement
=============================================================================

Run 14's cells sat packed after the tree and its hold repair (45% of the cell
area in 5 um bins over 60% density). This trial changed only the placement
settings, in a scratch copy of commit 2812ee9 that was not committed (with
six threads in place of eight for its flow stages):

.. code-block:: none

   export PLACE_DENSITY = 0.45
   export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
   export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

Synthesis and floorplan as in run 14 (up to date by content); global
placement and placement on six threads, beside a CI run. The placer raised
the density to what the padded cells need:

.. code-block:: none

   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   Automatically adjusting to uniform density 0.5100.
   flow: global-place took 793 s
   flow: place took 146 s

Cell density by 5 um bin on the placed database (the count of run 14's
record), against run 14's placed database:

.. code-block:: none

   density    run 14   run 15
    0-10%       348      188
   10-20%        35       41
   20-30%        62       43
   30-40%        42      376
   40-50%       170      362
   50-60%       343        6
   60-70%        16        0
   cell area in bins over 60%: 3.1% (run 14), 0.0% (run 15)

Timing on each placed database, flow SDC, ideal clocks, placement
parasitics (a throw-away script, the same for both):

.. code-block:: none

                      run 14                          run 15
   slow max   41 endpoints, -43.0 ps, -0.63 ns    1040 endpoints, -55.5 ps, -17.77 ns
   slow min    0 endpoints                           3 endpoints, -10.6 ps
   fast min   28 endpoints, -7.1 ps                 14 endpoints, -10.0 ps

The cells spread as meant, but setup at placement lost 17 ns of total
negative slack and 12.5 ps of worst slack: the spread lengthens the wires of
the window and the back end. Lower density and padding together are not the
setting for the next run as they stand; run 14's packed band needs room for
the tree and the hold cells without spreading the whole placement, for
example padding in detailed placement alone at the placer's 0.56, or room
kept by the hold repair itself.

The clock-tree stage ran on as well (2,106 s, 11,523 hold cells in four
rounds, the last round from 501 endpoints). On its database, against run
14's, the same density count and timing script (clocks propagated):

.. code-block:: none

                                  run 14                          run 15
   cell area in bins over 60%     45.3% (66 bins over 80%)        16.4% (13 bins over 80%)
   slow max                       804 endpoints, -130.5 ps,       2224 endpoints, -171.0 ps,
                                  -17.05 ns                       -58.36 ns
   fast min                       9 endpoints, -1.5 ps            51 endpoints, -9.8 ps
   slow min                       0 endpoints                     7 endpoints, -12.2 ps

The trial was stopped there with the session; it did not route.
