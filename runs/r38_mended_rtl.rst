Run 38: the mended RTL laid out on the 540-row outline
======================================================

The RTL of commit 79ff25f matches a return only to a quad allocated before
the edge that captured it, which adds seven flops to the ordering window's
control, and its look-back assertions read no sample from a core reset. The
layout was not patched: the databases of run 37 were no longer on the
machine, so the block was laid out again by a whole run of the flow, with
the global route's hold guard of commit 060a7f3, which run 37 did not have.

The run
-------

Commit 79ff25f was cloned clean into ``/work/rel123`` with an empty build
folder (``/var/cache/vrs_rel123``), and ``make gds`` ran from 22:12 UTC on
2026-12-24. Synthesis to the clock tree took 1,433 s.

- Tree: 5,372 hold cells (register 2,175, scan input 112, SRAM 3,067,
  output port 18) where run 37 put 6,086.
- Global route before the repairs: setup -63.2 ps on 499 endpoints at SS,
  hold -15.0 ps on 108 at FF; no overflow after three extra iterations.
- The first try stopped after the slew repair (36 violations, 53 buffers on
  32 nets, up to 44 um of legalisation) with ``EST-0005``: the incremental
  route after it ended with overflow, and the next ``global_route
  -start_incremental``, which does not allow congestion, leaves the router
  counting its routes as missing. Commit 148db7b routed every net again when
  the routes were missing, but read them with congestion still allowed and
  stopped at the same place. Since commit 013dd80 the check reads the routes
  with congestion disallowed, every net is routed again with the stage's
  congestion iterations when they are missing, and the incremental sessions
  allow congestion. The route stage ran again from the tree's database at
  23:20.
- Repairs: 20 port buffers; slew repair 36 violations at the 15% margin, 53
  buffers on 32 nets, then a whole global route with no overflow; 16 scan
  links isolated; 398 hold cells in three rounds (register 64, scan input
  41, SRAM 293; 23.6 um2); 489 threshold swaps within 15 ps, 28 cells kept
  for hold by the guard; no clock leaf over 60 ps.
- After the repairs and the last global route: no setup or hold failure in
  the flow's SDC at SS and FF.

Route and ECO
-------------

- Router: 19,960, 2,233, 1,460, 39, 8, 8, then 0 after the seventh
  iteration; detailed route 7,101 s on twelve threads, at most 29.9 GB.
- ECO, timed as sign-off times it, before its swaps: setup +1.29 ps at func
  SS with no failing endpoint, so no setup swap was needed. Hold failed in
  func only: -9.46 ps on 2 endpoints at SS, -8.68 ps on 2 at TT and -8.17
  ps on 8 at FF. Shift and capture met hold (+0.51 ps at FF). 19 pins over
  the ECO's 300 ps slew target; 3 drivers swapped to SLVT left 11.
- The func hold misses at FF, worst first: the scan inputs
  ``u_back.u_window.g_entry[27].row_q[19]/SI`` -8.17 ps and
  ``g_entry[22].row_q[32]/SI`` -7.32 ps (-9.46 ps at SS),
  ``u_back.u_shader_if.quad_credit_q/D`` -6.03 ps,
  ``g_entry[17].cov_q[9]/SI`` -3.84 ps, and the data inputs
  ``g_entry[55].cov_q[8]`` -1.74, ``g_entry[16].cov_q[27]`` -0.83,
  ``g_entry[11].cov_q[33]`` -0.10 and ``g_entry[18].cov_q[11]`` -0.06 ps.
  The global route had read none of them under its 10 ps margin after its
  repairs, at SS or FF. The ECO's wire pass, which would put delay cells on
  them, is off (run 36 record), so they stand.

Sign-off
--------

Commit d58e02e, whose flow inputs equal 013dd80's, was cloned clean into
``/work/rel123s`` with its build folder linked to run 38's, and ``make
signoff SIGNOFF_ARGS="--record -j 12"`` ran from 01:41 UTC on 2026-12-25.
Every flow stage was up to date by content, and the sign-off command took
1,169 s.

``SIGNOFF OPEN vrs_slice (not signed off): 26 passed; open: slack,
electrical``. The bench passed 20 of 20 runs with the two new cases,
coverage and mutants passed, gatesim 24 of 24, and clocks 36 of 36.

- Slack: setup met everywhere (func SS +1.293 ps). Hold failed in func
  only: -9.462 ps at SS and -8.679 ps at TT on 2 endpoints, worst
  ``scan_in[5]`` to ``u_back.u_window.g_entry[22].row_q[32]/SI``, and
  -8.173 ps at FF on 8, worst ``scan_in[8]`` to ``g_entry[27].row_q[19]/SI``.
  These are the ECO's figures to the picosecond. The port's budget counts
  from the mean clock arrival of the port registers, which the sign-off
  command takes as one register's clock pin
  (``g_entry[24].cov_q[58]/CLK`` at SS, 413.7 ps, behind a clock gate). The
  first flop of chain 5 is on the ungated register tree at 483.6 ps, so the
  path's one HB1xp67 (45 ps) leaves it 9.5 ps short of the 8 ps uncertainty
  and the hold time.
- Electrical: capacitance 23.46 fF at SS to 23.57 fF at FF on ``_47821_/Y``
  (AOI21x1 SLVT, limit 23.04 fF at every threshold) in every mode, and slew
  0.3204 ns at SS on ``g_entry[50].cov_q[42]/SI``, driven by the scan-link
  cell ``scan_isolation_0_14416`` (HB1xp67 SLVT).
- Figures: cell area 8,609.15 um2 (run 31: 8,614.55), power 71.43 mW
  (71.46), wire 482,813 um (486,157), 47,644 synthesized cells (47,353),
  80,327 endpoints timed.

Own checks
----------

On the same build, ``make signoff`` then ran the project's own checks, each
with its test on planted faults, and all passed: scan shift on the routed
netlist (16 chains, 12,571 flops, 933 shift cycles), the four-state reset
simulation on the RTL and on the routed netlist (24 control outputs, 619 core
and 449 AXI cycles), static IR per mode at 1.25 times the peak (func 1.30%
on VDD and 1.23% on VSS at 47.30 mW, shift and capture 0.45% and 0.40%; the
SRAMs' powers are as stated and their models typical only, so these are
estimates), and the targets: routed utilization 55.60% (8,690.1 um2 of
cells with taps, 9,081 um2 of macros, 31,965 um2 of core), SLVT 11.93%
(6,298 of 52,784 cells), a 3:2 die of 220.32 x 146.88 um (32,360.6 um2,
-2.9% against release 1.1), and 538 rows would give 56.01%. ``make
signoff`` took 1,982 s in all. ``--release``, ``make views`` and ``make
reports`` were not run.

Pictures
--------

``runs/r38_layout_units.png`` is run 38's final DEF drawn by ``make
layout-picture``; ``runs/r38_util_grt.png`` is ``make util-map`` on its
``5_1_grt.odb``: 55,560 standard cells, 8,690 um2 over the 22,884 um2
outside the macros (mean 38.0%), 4 squares of 20 um at 65% or more, the
highest 72.2% at x 61 to 81, y 141 to 161 um (beside the result stores at
the north edge), then 70.4% and 67.5% in the band above the density buffer.

What stays open
---------------

Both misses come after the global route's repairs, which read neither. The
port paths' hold rests on a budget that counts from one register's clock pin
at the mean arrival of the port registers, and the first flops of chains 5
and 8 and the quad-credit register sit 55 to 70 ps later in the tree; how
much of the loss from the global route's estimate to the extracted block
lies in the clock arrivals, in the choice of that register and in the wires
was not traced. The global route's ``repair_design`` has a slew margin and
no capacitance margin, and the scan-link cells are the weakest delay cell.
Neither was changed in this run.
