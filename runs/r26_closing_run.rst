Run 26: the closing run on the frozen outline
=============================================

Run 26 built the block from an empty build folder (``/var/cache`` behind
``build/``) on a clean clone at commit 97c3888, with ``taskset -c 0-11 make
signoff SIGNOFF_ARGS="--record -j 12"``. Its ECO stage stopped on the
router's DRT-1231 with the recovery unable to find the instance (see below).
Commit 8f3f9a3 corrected the recovery, the clone was moved to it and
``make signoff`` was started again on the same build folder; every stage up
to the route was up to date by the content of its inputs, so the ECO stage
ran from the same routed database. The checkout then moved to 0c9a2ed, which
changes only the project's report and check scripts, before the sign-off
command and the own checks ran.

Stage times (``make.log``)::

   synth-netlist 80 s, synth 14 s, floorplan 63 s, global-place 343 s, place 55 s, cts 342 s
   route 5,961 s (global route with the repairs about 1,200 s, detailed route 4,768 s on twelve threads, peak 32.7 GB)

Repairs after global route
--------------------------

As in run 25 up to the threshold swaps, whose walk now runs from the
launching register to the endpoint (commit 707e789)::

   grt: global route: slow max: 246 failing endpoints, worst -35.6 ps, total -2.36 ns
   grt: global route: fast min: 1077 failing endpoints, worst -23.9 ps, total -4.98 ns
   grt: 20 port buffers                          (slew repair: 4 nets)
   hold_fix: 4309 cells inserted in all; cells by class: register 310, scan_in 2714, sram 1285
   hold_fix: area by class (um2): register 22.6, scan_in 198.1, sram 93.7
   grt: after threshold swap round 1 (180 cells): slow max: 0 failing endpoints
   grt: after the repairs: slow max: 0, slow min: 0, fast min: 0 failing endpoints

The supplies of the inserted cells are now connected (commit 99b548f): the
own IR check found every supply pin on its net in the routed database, where
run 25's had 4,337 cells without.

Detailed route
--------------

.. code-block:: none

   iteration   time      violations after it
   0           14:29     17,563
   1           22:02      2,045
   2           16:25      1,097
   3           10:09         13
   4            8:03          3
   5            1:42          3
   6            6:33          0
   [INFO ANT-0002] Found 0 net violations.

The router's per-iteration reports start after its first iteration, so
iteration 0's markers are known only by layer and type, from its table::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    261      0    214      0     37      0      5      0
   EOL                  0    429      0     82      0    102      0     12      0      7      0      0
   Metal Spacing      252    275      0    889      0    499      0    151      0     74      0      2
   Recheck             16   4486      0   2796      0    643      0    109      0     21      0      1
   Short                0    862     27    264     22    350     23    119      5     86      2      1
   eolKeepOut           0   3321      0    290      0    723      0     78      0     27      0      0

Over half of them (9,373) are on M2, and most are recheck and end-of-line
keep-out markers, which the router clears in its next pass. The 2,045
markers after iteration 1 were mapped by place with ``make drc-map
DRC_ITER=1`` (picture ``r26_drc_iter1.png``, M2 red, M3 green, M4 blue):

.. code-block:: none

   by 20 um square                 markers   cell utilization (5_1_grt.odb, taps and fill aside)
   x  80..100  y 40..60              189       67.1%
   x 100..120  y 40..60              167       75.3%
   x  60..80   y 40..60              164       74.6%
   within 4 um of a macro:  91 of 2,045 (4.4%), where that ring is 33.7% of the die

A quarter of the markers lie in three squares of the band above the
density buffer's macro, which hold the block's highest cell utilization
(67 to 75% against 56% over the core); across all squares the marker count
follows utilization (correlation 0.64) more than pin count (0.53). The
macros' edges are not the cause: the ring within 4 um of them holds a third
of the die and 4.4% of the markers. The fix that follows is a density cap
or cell padding in that band at global placement. It was not made in this
run, since the router converges without it, and a change of placement
would have meant a new route of about 100 minutes.

ECO stage
---------

On the routed, extracted block, before any ECO change::

   eco: routed, extracted: slow max: 1 failing endpoints, worst -8.8 ps, total -0.01 ns
   eco: routed, extracted: slow min: 0 failing endpoints
   eco: routed, extracted: fast min: 4 failing endpoints, worst -2.4 ps, total -0.00 ns
   eco: 10 cells swapped to SLVT           (setup at SS: 0 failing)
   eco: 60806 unchanged cells locked for legalisation
   hold_fix: 53 cells inserted in all; cells by class: register 16, scan_in 18, sram 19
   eco: 54 instances new, moved or resized; 55 nets lose their wires

Run 25 read 95 setup endpoints (-29.7 ps) and 17 hold endpoints at FF at
this point; its reversed threshold swap at global route had left swapped
clock buffers in the tree.

The incremental router stopped as in run 25, on a pin that the ECO did not
touch::

   [ERROR DRT-1231] Pin u_back.u_window.g_entry\[28\].row_q\[48\]$_DFF_P_/SE does not have access point
   eco: detailed route stopped: DRT-1231
   Error: eco.tcl, 221 eco: DRT-1231 names no instance with wires: DRT-1231

The recovery stripped the escapes from the name that the log gives, and
the database keeps them (``findInst`` on the escaped name finds the flop,
``SDFHx1_ASAP7_75t_L`` at (126.468, 83.970) um, orientation MX). With the
escapes kept (8f3f9a3) the recovery took the wires of the flop's five nets
and ran the router again.

The second router run went over the whole block again, as the ECO router did
on run 21's database, and did not converge::

   [INFO DRT-0199]   Number of violations = 18078.   (iteration 0)
   2,400, 1,677, 527, 493, then 489 after each of the last sixteen iterations
   (iteration 5 took 2:05, the fifteen after it no time)
   [INFO DRT-0198] Complete detail routing.
   eco: detailed route took 5011 s
   eco: after the ECO, extracted: slow max 0, slow min 0, fast min 0 failing endpoints

Timing was met after it, but 489 router markers stayed, most of them metal
spacing on M1 (119) and M2 (164) between the front end's gated clock nets
(``clknet_0_u_front.u_selector.skid_clk`` and the like) and VDD, a fifth of
them in the square at x 80 to 100, y 40 to 60 um. Why the router stopped working on
them after iteration 5 was not found. That database was not taken on: the
make run was stopped in the final stage.

Commit 697e1c2 turns the ECO's hold rounds off (``ECO_HOLD_ROUNDS = 0``).
The stage then keeps the threshold swaps, which change no wire, and the
fill, on the routed database with no router violation; the 4 hold endpoints
at FF (-2.4 ps at worst, on the flow SDC) stay open. The clone moved to
697e1c2 and ``make signoff`` went on from the ECO stage.

First sign-off on the ECO without hold rounds
---------------------------------------------

``signoff run`` on that database (0c9a2ed's checks, stopped after the first
twenty checks had reported, once the fixes below were clear)::

   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 5 pins over; worst u_back.u_window.g_entry[22].u_entry_gate.u_icg/ENA 0.3576 ns (at most 0.32), _53241_/B 0.3533 ns
   OPEN  slack        53 of 54 items passed
         fail setup/func/SS: -0.001681 ns, u_back.u_window.g_entry[5].parity_q$_DFF_P_/QN to u_back.u_window.g_entry[54].row_q[34]$_DFF_P_/D; 1 of 26375 endpoints
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row vrs_slice:lvs: remove the row

Hold passed in every mode and corner at sign-off, although the ECO's own
view (flow SDC, its extraction) read 4 endpoints at FF up to 2.4 ps short.
LVS found no short or open; its only failure was the stale pending row.
The five slew pins all hang on one net, driven by ``_53239_``, which also
fed the clock-gate enable of window entry 22. Commit 8273aa8 adds two
steps to the ECO that change no wire: SLVT cells on paths within
``ECO_VT_MARGIN`` of failing (15 ps from 0445818, after a probe on the
ECO database found no path within 5 ps in the stage's own view), and SLVT
drivers for pins over ``ECO_SLEW_TARGET`` (0.30 ns). On run 26's database
they swapped 19 and 2 cells::

   eco: 19 cells on paths within 15 ps swapped to SLVT
   eco: 12 drivers of pins over 300 ps, 2 swapped to SLVT

The closing sign-off
--------------------

The clone moved to 0445818, and ``make signoff SIGNOFF_ARGS="--record -j
12"`` rebuilt the ECO, final and GDS stages (101 s, 203 s and 10 s) and ran
the sign-off command (1,076 s)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  sdc          37 of 37 items passed
   SIGNOFF PASS vrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's report)
     - Run 22 (run 21's checkpoint)
     - Run 26
   * - Worst setup slack, func SS
     - +4.1 ps
     - +4.6 ps (shift and capture SS +329.5 ps)
   * - Worst hold slack
     - -29.6 ps at SS
     - +0.5 ps (func FF), +0.9 ps (shift and capture FF)
   * - Router violations
     - 10
     - 0
   * - Static IR drop in the peak window
     - 3.45% / 3.14%
     - 1.30% (9.08 mV)
   * - Power in the peak window
     - 71.9 mW
     - 72.2 mW
   * - Cell area, utilization
     - 8,915 um2
     - 9,240 um2, 55.94%
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The project's own checks on the same database (run by hand beside the
sign-off command, with ``CHECKS_WORK=build/checks-own``, and again by the
``make signoff`` recipe)::

   scan_shift: PASS, 16 chains, 931 shift cycles        (6_final.v)
   reset_x: PASS, 619 core and 449 AXI cycles checked   (RTL and 6_final.v)
   pass  func VDD: 48.40 mW, worst drop 7.73 mV (1.10%) at place7811 (154.1, 88.8)
   pass  func VSS: 48.40 mW, worst rise 8.34 mV (1.19%) at place7839 (159.8, 95.6)
   pass  shift VDD / VSS: 19.10 mW, 0.42% / 0.37%;  capture: 19.50 mW, 0.42% / 0.38%
   pass  routed utilization, 56% target    55.94% (cells 9332 with taps 92, macros 9081, core 32918 um2)
   pass  SLVT share, at most 35%           11.06% (6728 of 60807 cells)

Every ``-test`` target rejected its planted faults. The SRAM powers in both
IR figures are the stated ones on typical-only models, so they are
estimates.

What went unchecked
-------------------

- The run is not one uninterrupted ``make signoff``: the build folder
  started empty at 97c3888 and the stages through the route were built
  once; the ECO, final and GDS stages were rebuilt at 0445818, and make
  found every earlier stage up to date by the content of its inputs at
  that commit. No clean clone of 0445818 was built from an empty folder.
- In shift, OpenSTA passes no clock edge through a clock gate whose SE pin
  is held at 1, and the shift SDC sets the value on the ``scan_en`` port, so
  the registers behind the 86 clock gates are not timed in shift by the
  sign-off command (8,985 of 12,565 scan inputs, counted on the placed
  block). The project's hold report moves the value to the scan flops' SE
  pins and times them; the SDC itself was not changed.
  (Correction, run 27: the count came from the project's own OpenSTA
  sessions with the kit's Liberty. Sign-off's timing reads a copy of the
  sequential Liberty without the clock gate's arc condition and did time
  those registers in this run; the hole was in the SDC as a top level
  reads it. Release 1.0.1 corrects the SDC.)
- The band above the density buffer (x 60 to 120, y 40 to 60 um) keeps its
  67 to 75% cell utilization; the router still starts at 17,563 markers.

Release run
-----------

On the same build, ``signoff run signoff/vrs_slice.toml --release -j 12
--out build/signoff/release``::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
