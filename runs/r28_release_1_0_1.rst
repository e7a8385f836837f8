Run 28: the release run of 1.0.1
================================

Release 1.0.1 is commit 30aea52. It was cloned clean into ``/work/rel101``,
given an empty build folder (``build`` a link to ``/var/cache/vrs_rel101``),
and built and judged by one ``make signoff SIGNOFF_ARGS="--record -j 12"``
from 05:15 to 08:11 UTC on 2026-12-23, through to the verdict, without moving
the checkout. Then, on the same build: ``signoff run signoff/vrs_slice.toml
--release -j 12``, ``make -j3 views``, ``make -j3 reports`` and ``make
layout-picture``. For its first 13 minutes a CI rehearsal (``.ci/run`` on a
clean clone of 30aea52, empty home folder) ran beside it and passed in 765 s.

Verdict
-------

.. code-block:: none

   SIGNOFF PASS vrs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make signoff exit 0 (own checks: scan-shift, scan-shift-test, reset-x, reset-x-test, ir, ir-test,
   targets, targets-test, reset-x on the routed netlist)

The ``--release`` run on the same build, after ``make signoff`` had ended::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flow
----

.. code-block:: none

   flow: synth-netlist 88 s, synth 13 s, floorplan 65 s, global-place 376 s, place 70 s, cts 475 s,
         route 7,067 s (detailed route 5,358 s on twelve threads, 31.8 GB at its peak),
         eco 273 s, final 199 s, gds 10 s
   router violations by iteration: 17,563 2,045 1,097 13 3 3 0      (run 26: the same)

The synthesized netlist, the floorplan, placed and clock-tree databases are
byte-identical to run 26's (``sha1sum``); the global-route log differs from run
26's only in paths and times. The layout picture is byte-identical to run 26's
(``runs/r26_layout_units.png``).

The ECO against sign-off
------------------------

The ECO timed the routed block in each mode at each corner as sign-off does:
round 0 read func SS setup -7.75 ps on 2 endpoints and hold met everywhere,
swapped 19 cells to SLVT (17 on the failing paths with their launching
registers, 2 drivers of pins over 0.30 ns), and round 1 found nothing under
the 1 ps margin. No hold round ran, no wire changed. Its last timing
(``5_3_eco_timing.txt``) against sign-off's figures of the same database:

.. code-block:: none

   mode     corner   setup ECO / sign-off (ps)   hold ECO / sign-off (ps)
   func     SS        3.350 /   3.350              7.215 / 7.215
   func     TT      219.455 / 219.455              4.343 / 4.343
   func     FF      282.061 / 282.061              0.501 / 0.501
   shift    SS      328.213 / 328.213              7.215 / 7.215
   shift    TT      547.825 / 547.825              4.343 / 4.343
   shift    FF      662.620 / 662.620              0.929 / 0.929
   capture  SS      328.213 / 328.213              7.215 / 7.215
   capture  TT      547.825 / 547.825              4.343 / 4.343
   capture  FF      662.620 / 662.620              0.929 / 0.929

The ECO's own session (flow SDC, read before the parasitics, both corners)
still prints its figures for comparison: slow setup -8.8 ps on 1 endpoint,
fast hold -2.4 ps on 4, as in run 26 (run 27 traces both to the session).

Sign-off's figures
------------------

.. code-block:: none

   slack        54 of 54    setup +3.35 ps (func SS), hold +0.50 ps (func FF); shift and capture
                            +328.2 ps setup (SS), +0.93 ps hold (FF); 80,291 endpoints timed
   electrical   19 of 19    worst slew 0.2972 ns at SS (at most 0.32)
   ir            2 of 2     VDD 1.1591% (8.11 mV), VSS 1.2967% (9.08 mV), at most 2.4%
   power         4 of 4     72.21 mW: standard cells 23.62 (clock 8.28, sequential 8.22,
                            combinational 7.12), macros 48.59 (their Liberty power 34.19 in
                            power/instances.tsv, and the stated 14.40)
   routing       6 of 6     0 violations, 0 opens of 61,494 nets, 0 shorts; 463,563 um, 615,202 vias
   drc           3 of 3     0 violations on 69 of 345 windows; 87,015 markers in the 16 rules that
                            stock blocks break too
   lvs           7 of 7     traced; SRAMs as black boxes
   exceptions, clocks (36), constrained (26), sdc (37)   all pass, the shift SDC of 1.0.1 included
   recorded     22 figures to runs/signoff.csv

Against run 26 (release 1.0): setup 4.6 to 3.35 ps at func SS (19 threshold
swaps in place of 31, with the margin at 1 ps in place of 15), and 329.5 to
328.2 ps in shift and capture; every other figure above is run 26's. Timed
endpoints 80,205 to 80,291, and exceptions 9 to 12: the shift SDC's input
delays and two multicycle lines for ``scan_en``. The hold figures of shift did
not move (+0.93 ps at FF): sign-off had timed the gated registers in run 26
too (run 27).

Own checks
----------

.. code-block:: none

   scan_shift: PASS, 16 chains, 931 shift cycles (routed netlist)
   scan-shift-test: the cut chain 6, the wrong parity of chain 12, both damaged descriptions and
                    scan_en set 1 ns before the first edge were rejected
   reset_x: PASS on the RTL and on the routed netlist (619 core and 449 AXI cycles, 24 outputs)
   ir: func 1.10% / 1.19% at 48.40 mW, shift 0.42% / 0.37% at 19.10 mW,
       capture 0.42% / 0.38% at 19.50 mW (1.25 times each mode's peak; estimates)
       func: logic 24.30 mW, SRAM 14.40 mW (stated), analysed at 48.38 mW
   targets: routed utilization 55.94%, SLVT 11.04% (6,716 of 60,807 cells)

Hand-off views and reports
--------------------------

``views: every view was written and read back``; the GDS in the views is
byte-identical to the one that sign-off judged (``cmp``). The shift SDC view
is 1,447,596 bytes (429,136 in 1.0): it holds the case value on each of the
12,565 SE pins.

Hold (``make reports``), each mode's SDC read as written:

.. code-block:: none

   mode     corner worst (ps)  failing   near   timed  untimed no reason
   func     SS           7.21        0      0   26718    12700         0
   func     TT           4.34        0      1   26718    12700         0
   func     FF           0.50        0     21   26718    12700         0
   shift    SS           7.21        0      0   26822    12596         0
   shift    TT           4.34        0      1   26822    12596         0
   shift    FF           0.93        0     15   26822    12596         0
   capture  SS           7.21        0      0   26736    12682         0
   capture  TT           4.34        0      1   26736    12682         0
   capture  FF           0.93        0     15   26736    12682         0

In shift all 12,565 scan inputs, all 172 clock-gate enables and 1,148 of the
1,162 SRAM inputs are timed at every corner. The untimed classes and their
reasons, the same at every corner:

.. code-block:: none

   func     SRAM inputs 3, clock-gate enables 86 (SE), register inputs 12,565 (SE), output ports 31:
            held by the mode's case analysis or a tie cell
   func     scan input 1, register inputs 14: first synchronizer stage, reached only from the other
            functional clock or a raw reset, whose hold the SDC cuts
   shift    SRAM inputs 14 (chip enables and three density-buffer address bits held by test mode),
            register inputs 12,567 (the SE pins, held at 1, and two more), output ports 15: held
   capture  SRAM inputs 14, clock-gate enables 86, register inputs 12,567, output ports 15: held

The same report with the release 1.0 shift SDC (``make
reports-hold-sdc-test``) failed, as it must:

.. code-block:: none

   shift SS with tests/cases/shift_1_0.sdc: scan inputs 3,580 of 12,565 timed, SRAM inputs 636 of
   1,162, clock-gate enables 86 of 172; 18,457 endpoints without a hold check or a reason
   hold_report: FAIL: 9 runs, 0 failing endpoints, 18457 endpoints without a hold check or a reason

``make reports-ir``: 8 passed, with sign-off's own figure of this run (9.08 mV,
1.30%).

What went unchecked
-------------------

- The sign-off command's own notes stand as in run 26: DRC on 69 of 345
  windows, LVS as a trace with the SRAMs as black boxes, 56 of 39,463
  compare points on random cycles and ``scan_out`` not compared, clock
  crossings by structure, power from a zero-delay run and one RC rule set
  for every corner. The SRAM figures are estimates.
- The change of ``scan_en`` at the scan flops' SE pins, and of
  ``test_mode``, between modes is timed in no mode; the multicycle paths
  from ``scan_en`` rest on the scan shift bench's assertion, which covers
  the bench's protocol only.
- The ECO's hold rounds are off and were not run; they would still time in
  the ECO's own session on the flow's SDC.
