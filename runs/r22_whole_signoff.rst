Run 22: the whole sign-off on run 21's checkpoint
=================================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of main
(commit 89dc9e8), with the build folder of run 21's checkpoint: every flow
stage was up to date by the content of its inputs (floorplan, placement,
clock tree, route, ECO, final and GDS reported "up to date"), so the run
judged run 21's routed database and GDS. It is the first sign-off run that
reached its end and gave a verdict on every check in func, shift and capture
at SS, TT and FF, followed by the project's own checks. 3,924 s in all.

A first whole run on commit 1764387 (``-j 12``, 3,681 s) gave the same
figures (``runs/signoff.csv`` identical) and the verdict FAIL, only because
seven rows of the pending list (clocks, goals, faults, sdc, constrained,
exceptions, record) named checks that the run passed: the sign-off command
fails a pending row under which nothing fails. Those rows were removed
(89dc9e8) and the run was repeated.

Verdict
-------

.. code-block:: none

   SIGNOFF OPEN vrs_slice (not signed off): 23 passed; open: routing, ir, lvs, slack, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, grid 7/7, design 14/14, equiv 6/6,
         crossings 8/8, parasitics 3/3, corners 14/14, coverage 3/3, bench 20/20, macros 15/15,
         power 4/4, gatesim 24/24, drc 3/3, mutants 2/2, rtl 7/7, exceptions 3/3, clocks 36/36,
         constrained 26/26, sdc 37/37, goals 2/2
   OPEN  lvs 6/7, electrical 15/19, slack 45/54, routing 4/11, ir 0/2

   check times (from the start): rtl 1,894 s; the sdc audits of the three modes ran side by side
   and ended at 2,999 to 3,002 s (exceptions, clocks, constrained, sdc)

Run 16's estimate of two and a half hours for each audit of shift and
capture did not hold on run 21's block: with ``-j 8`` the three modes'
audits ran together and the four checks that wait on them ended about
fifty minutes after they began.

Figures written by ``--record`` (``runs/signoff.csv``): setup slack
+4.1 ps, hold slack -29.6 ps, 80,205 timed endpoints, cell area 8,915.4 um2,
die 32,599 um2, core 32,202 um2, wire 456,808 um, power 71.87 mW (an
estimate: typical-only SRAM models), 47,353 synthesized cells, nine
exceptions on 350 endpoints.

Open items (report lines)
-------------------------

.. code-block:: none

   slack   hold/func/SS: -0.029631 ns, read_half_q/QN to g_slot[0].pixels_q[391]/SI; 24 of 26360 endpoints miss
           hold/func/TT: -0.014224 ns, same path; 34 of 26360
           hold/func/FF: -0.020238 ns, upsampler bank_data[505]/QN to tile bank 7 wd_in[57]; 303 of 26360
           shift and capture: SS -29.6 ps (22), TT -14.2 ps (33), FF -20.2 ps (267)
   electrical  slew at SS in each mode: 23 pins over 0.32 ns, worst a window entry's clock-gate ENA 0.3662 ns
           port_buffers: 17 ports meet logic with no buffer (scan_in[3], the 16 scan_out)
   routing 3 V3 cut spacings, 1 M1 and 1 M3 spacing, 2 M2, 2 M3 and 1 M4 shorts (5 shorts in all)
   lvs     4 shorts: VSS to _06492_ to _06708_, _05692_ to aq_fine_cov[56], _01416_ to net7555, net7710 to net7725
   ir      drop/VDD 3.451% (24.2 mV at tile bank 1), drop/VSS 3.140% (22 mV at sram_clkbuf_2), at most 2.4%

These are the figures of run 21's sign-off checks (run with ``--only``); the
pending list carries each with its cause.

Own checks (same run)
---------------------

.. code-block:: none

   scan_shift: PASS, 16 chains, 931 shift cycles (routed netlist); the test's broken chain and two bad descriptions fail
   reset_x: PASS, 619 core and 449 AXI cycles checked (RTL, and again on the routed netlist); the planted fault fails
   ir   func VDD 91.90 mW, worst drop 29.67 mV (4.24%)    FAIL (3%)
        func VSS worst rise 30.33 mV (4.33%)              FAIL
        shift VDD 18.80 mW, 6.37 mV (0.91%), VSS 6.41 mV (0.92%)   pass
        ir-test: both bad bump plans were reported
   targets  routed utilization 56.17% (cells 9,006 um2 with taps, macros 9,081, core 32,202)   pass
            SLVT share 12.21% (6,884 of 56,385 cells)                                           pass
            targets-test: both planted faults were reported

What the run left unchecked or only sampled
-------------------------------------------

Taken from the run's notes:

- DRC ran on 69 of the die's 345 windows (35,751 markers in 16 rules that
  stock blocks break too are not judged); the other windows were not run.
- LVS is a trace of the GDS's metal and vias to the cells' pins: the kit has
  no LVS deck, no device was extracted, and the SRAMs are black boxes taken
  as their LEF pins.
- Equivalence is not a full proof: 56 of 39,463 compare points (window row
  registers among them) rest on 20,000 random cycles; outputs scan_out[0..15]
  were not compared, and only with scan_en = 0, test_mode = 0.
- Clock crossings: structure only; Gray coding, pulse widths and data
  stability are left to the bench. Mode shift only shifts scan chains and was
  not searched for crossings.
- Power and IR rest on the typical-only SRAM models and the stated SRAM
  powers: estimates. Activity comes from a zero-delay run, so glitch power is
  left out. One set of RC rules serves the slow and the fast corner.
- The resets axi_rst_n and core_rst_n are timed by set_max_delay alone, with
  no port budget.
- Antenna (the kit has no rules) and levels (no hardened sub-block) are N/A.

The layout is run 21's (``r21_layout.png``): the run rebuilt no stage.
