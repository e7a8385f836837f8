Run 17: clock gates at their registers and a BUFx12 tree
=========================================================

Run 14's placed cells were packed after the tree and its hold repair: 66 of
the 5 um bins stood over 80% density, and 45% of the cell area lay in bins
over 60%. A count by bin on run 14's clock-tree database showed two causes.
In the band above the south macro row, clock cells took up to 68% of a bin.
The placer had put the window's 56 entry clock gates together in a 13 by
12 um patch beside their enable logic (x 72 to 85 um, y 44 to 56 um), and the
tree builder starts each gate's subtree at the gate. Every level of every
tree was a BUFx24 (1,473 buffers, 644 um2). In the channel beside the second
result-store macro, hold cells for the SRAM's write data took up to 64% of a
bin.

The clock-tree stage was run again on run 14's placed database (synthesis to
placement up to date by content) with two changes, committed on a branch
after this run:

- before the tree, every clock gate is moved to the mean location of the
  registers that it clocks (``flow/cts_pre.tcl``), and detailed placement
  after the tree legalises it;
- ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L``.

.. code-block:: none

   cts: 87 clock gates moved to their registers
   hold_fix: round 1: 5036 endpoints under 5 ps (fast 5034, slow 2180)
   hold_fix: round 4: 897 endpoints under 5 ps (fast 897, slow 0)
   hold_fix: 9782 cells inserted in all
   flow: cts took 1701 s

On each clock-tree database, flow SDC, placement parasitics, the same
throw-away scripts for both:

.. code-block:: none

                                   run 14                        run 17
   clock-driving cells             688 um2 (1,473 BUFx24)        437 um2 (1,715 BUFx12)
   hold cells                      11,298                        9,782
   5 um bins over 80%              66                            28
   cell area in bins over 60%      45.3%                         37.3%
   core-clock group means (SS)     398.5 to 414.2 ps             405.8 to 416.2 ps
   slow max                        804 endpoints, -130.5 ps,     900 endpoints, -126.5 ps,
                                   -17.05 ns                     -15.85 ns
   fast min                        9 endpoints, -1.5 ps          18 endpoints, -5.5 ps
   slow min                        0 endpoints                   1 endpoint, -1.9 ps

Global route of the trial's clock-tree database (two threads, outside the
stage), against run 14's: no overflow on either, 24.96% of the resources
against 25.16%, 602,717 um of wire against 607,594 um, 58,156 nets against
59,422.

Both changes are taken for the next full pass. The band above the south
macros thins out in the picture below (macros grey, flops blue, logic and
hold cells green, clock cells red). The result-store channel at the top
still holds the SRAM write-data hold cells at up to 99% of a bin, and that
is left for the next step.

.. image:: r17_clock_tree.png

Not done in this run: detailed routing (the first full pass's router held
the cores), and the hold repair's cell count by endpoint kind.
