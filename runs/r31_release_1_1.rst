Run 31: the release run of 1.1
==============================

Release 1.1 is commit a944503. It was cloned clean into ``/work/rel110``,
given an empty build folder (``build`` a link to ``/var/cache/vrs_rel110``),
and built and judged by one ``make signoff SIGNOFF_ARGS="--record -j 12"``
from 11:51 to 14:03 UTC on 2026-12-23, through to the verdict, without moving
the checkout. Then, on the same build: ``signoff run signoff/vrs_slice.toml
--release -j 12 --out build/signoff/release``, ``make -j3 views``, ``make -j3
reports`` and ``make layout-picture``. A CI rehearsal (``.ci/run`` on a clean
clone of 8187924, empty home folder, pinned to three cores) ran beside the
detailed route and passed in 1,031 s.

Verdict
-------

.. code-block:: none

   SIGNOFF PASS vrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff exit 0 (own checks: scan-shift, scan-shift-test, reset-x, reset-x-test, ir (7 passed),
   targets (2 passed), targets-test, reset-x on the routed netlist)

``make views``: every view was written and read back. ``make reports``: hold,
IR and scan chains written, the release 1.0 shift SDC's report failed as
required. The ``--release`` verdict is given at the end of this record.

Flow
----

.. code-block:: none

   flow: synth-netlist 69 s, synth 12 s, floorplan 49 s, global-place 291 s, place 52 s, cts 421 s,
         route 4,853 s (detailed route 1 h 15 min on twelve threads, 31.6 GB at its peak),
         eco 205 s, final 185 s, gds 9 s
   router violations by iteration: 18,719 1,946 1,221 61 0      (run 28: 17,563 2,045 1,097 13 3 3 0)

The tree stage and the global route gave the same figures as run 30's trial 3
(the same commit): the same SRAM taps, 1,275 links between leaf nets,
5,568 cells after the tree and 389 at global route.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (1.0.1, 30aea52)
     - Run 31 (1.1, a944503)
   * - Hold cells after the tree
     - 9,556 (register 1,939, scan input 3,954, SRAM 3,663; 709.7 um2)
     - 5,568 (register 1,865, scan input 118, SRAM 3,585; 374.1 um2)
   * - Hold cells at global route (target at most 2,150)
     - 4,309 (register 310, scan input 2,714, SRAM 1,285; 314.4 um2)
     - 389 (register 134, scan input 42, SRAM 213; 22.6 um2)
   * - Hold cells in all
     - 13,865 (1,024.1 um2)
     - 5,957 (396.7 um2)
   * - Endpoints under 10 ps in the global route's first round
     - 3,637
     - 378
   * - Global route's hold repair
     - 1,392 s
     - 128 s
   * - Cells (sign-off's ``placed_cells``)
     - 60,807
     - 52,896
   * - Standard-cell area (``cell_area_um2``, target below 9,239.96)
     - 9,239.96 um2
     - 8,614.55 um2
   * - Standard-cell power, func peak window (target below 23.62)
     - 23.62 mW (clock 8.28, sequential 8.22, combinational 7.12)
     - 22.86 mW (clock 8.29, sequential 8.21, combinational 6.36)
   * - Total power at sign-off
     - 72.21 mW
     - 71.46 mW
   * - Routed utilization; SLVT share
     - 55.94%; 11.04%
     - 54.04%; 13.00% (6,878 of 52,896)
   * - Wire, routed (sign-off) and global route
     - 463,563 um; 566,410 um
     - 486,157 um (+4.9%); 594,292 um
   * - Setup at global route before the swaps; swaps
     - 234 failing, -35.0 ps; 180
     - 424 failing, -46.6 ps; 331
   * - ECO, round 0 on the routed block
     - func SS -7.75 ps on 2 endpoints; 19 swaps
     - func SS -10.41 ps on 18 endpoints; 28 swaps (the ECO's own count: margin 11, setup 14, slew 3)
   * - Worst setup (sign-off)
     - +3.35 ps (func SS); shift and capture +328.2
     - +5.51 ps (func SS); shift and capture +331.7
   * - Worst hold (sign-off)
     - +0.50 ps (func FF); shift and capture +0.93
     - +0.83 ps (func FF); shift and capture +1.28
   * - ECO's figures against sign-off's
     - all 18 equal to 0.001 ps
     - all 18 equal to 0.001 ps
   * - IR at sign-off (VDD, VSS)
     - 1.16%, 1.30% (9.08 mV)
     - 1.15%, 1.29% (9.06 mV)
   * - Own IR, func / shift / capture (worse rail)
     - 1.19% / 0.42% / 0.42%
     - 1.15% / 0.43% / 0.43% (estimates)
   * - Route stage; router iterations
     - 7,067 s; 7
     - 4,853 s; 5
   * - Router's first two iterations
     - 17,563; 2,045
     - 18,719; 1,946
   * - 20 um squares at 65% or more (global route, ``make util-map``)
     - 9
     - 3
   * - Endpoints timed
     - 80,291
     - 80,291

The hot band above the density buffer (20 um squares, y 41 to 61 um, global
route, standard-cell area over the free area; ``runs/r28_util_grt.png`` and
``runs/r31_util_grt.png``, macros in blue):

.. code-block:: none

   x (um)     41-61  61-81  81-101  101-121  121-141
   run 28     68.4   74.9   71.1    76.5     68.3
   run 31     60.9   67.7   64.6    67.4     60.0

The band holds fewer delay cells now, but the router's first iteration found
1,156 more violations than in run 28 and the second 99 fewer. The scan wire
is longer, and the peak utilization fell only from 76.5% to 67.7%. The route
stage took 2,214 s less, and the router needed five iterations, not seven.
Where the first iteration's markers lie was not mapped in this run
(``make drc-map`` can).

Targets of 1.1
--------------

- Hold cells at global route at most 2,150: 389. Met.
- Cell area below 9,239.96 um2: 8,614.55. Met.
- Standard-cell power below 23.62 mW: 22.86. Met.
- Everything else as in 1.0.1: SIGNOFF PASS in every mode and corner, 0
  router violations, IR within limits, own checks passing, the same outline,
  the ECO's figures equal to sign-off's, and hold and setup met with no
  endpoint untimed without a reason (``make reports``). Met.

What the fixes cost, and what is left
-------------------------------------

- The chain order adds 28 mm of scan wire (run 30), and the flops' QN pins
  drive it. Setup at global route was worse than in 1.0.1, and the ECO swapped
  28 cells where run 28 swapped 19; the SLVT share rose from 11.04% to 13.00%.
  The order's jumps between blocks of leaves and the ends of the
  nearest-neighbour walks make most of the extra wire, and a shorter order
  was not tried.
- The SRAM inputs still take 3,798 cells. The tile banks keep the 1.0.1 tap,
  because their write data binds their setup, and their clocks arrive 47 to
  75 ps after their registers' at FF.
- The register inputs take 1,999 cells. 515 of their near endpoints are
  launched by input ports with the specification's minimum delay of 0. The
  others cross between clock-gate subtrees with up to 95 ps of skew at FF.
  The tree's balance between gated and free subtrees was not changed.
- The global route's 10 ps margin was kept (run 29's measured spread), and
  the ECO's hold rounds stay off: no endpoint needed them.

Release verdict
---------------

The ``--release`` run on the same build, after ``make signoff`` had ended:

.. code-block:: none

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds run 31's figures, and ``runs/r31_layout_units.png``
is its layout picture.
