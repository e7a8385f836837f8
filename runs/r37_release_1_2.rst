Run 37: release 1.2 with the global route's repairs for run 35's misses
=======================================================================

Before the run: what the global route saw
-----------------------------------------

Run 35's misses (setup at func SS, hold at the ports and scan inputs, one
99-load net's slew and one clock leaf's slew) were read first on the global
route that runs 35 and 36 share, with two probes on the trial build's
``5_1_grt.odb``: ``flow/grt_mode_hold.tcl`` (hold slack on the global
route's parasitics, one SDC in a session of its own) and
``flow/grt_clock_slew.tcl`` (register clock-pin slew by leaf driver).

- Hold by SDC at FF, global-route parasitics, endpoints under 20 ps: the
  flow's SDC 18,031 (worst +4.40 ps), func 9,480 (worst +4.40 ps), shift
  8,892 (worst -7.57 ps), capture as shift. With the slow and fast corners
  in one session, as in the global route's repair, the fast corner read
  +3.80 ps at worst, 0.6 ps under the one-corner session: the two-corner
  session does not hide fast-corner misses here.
- The 74 shift and capture endpoints that failed at global route are the
  ports' paths: ``cmd_data`` and ``stamp_data`` to the front end's port
  registers (worst ``cmd_data[56]`` to ``u_front.u_decoder.port_data_q[56]``,
  -7.57 ps) and the ``axi_araddr`` outputs. The flow's SDC gave the ports
  only their functional budgets, against ``core_clk`` and ``axi_clk``, so
  the repair never saw these paths against the scan group clocks. The ECO's
  timing of run 36 on the extracted wires read the same endpoints failing
  (``port_data_q[28]`` of the selector -6.23 ps, -6.33 at global route).
- The scan inputs' first flops lose the most between the global route and
  the ECO's extracted timing: ``scan_in[5]`` to
  ``u_back.u_window.g_entry[20].row_q[6]/SI`` +18.62 ps at global route
  (func, FF) against -3.53 ps in the ECO's timing, ``scan_in[1]`` to
  ``g_entry[0].cov_q[24]/SI`` +0.33 ps (shift) against -8.88 ps. Paths from
  registers lost up to about 12 ps (``aq_fine_cov[5]`` to
  ``g_entry[28].cov_q[5]/D``, +11.15 against -0.30 ps, after the ECO's
  swaps). The ECO's figures are after its threshold swaps, which speed some
  of these paths, so the split between the wires and the swaps was not made.
- Clock-pin slew at global route: ``clkbuf_3_7__f_u_back.u_shader_if.quad_clk``
  (BUFx12, LVT, 6 loads) 79.3 ps at SS and 73.9 ps at TT, the next leaf of
  the same clock 68.9 and 66.0 ps; every other leaf at 56.5 ps or less at SS.
  Extracted, run 35 read 63.4 ps at TT on the first.

Trials of the global route's repairs on run 36's tree
-----------------------------------------------------

Each trial ran the global-route stage alone (``do-5_1_grt``, four threads)
on the trial build's ``4_cts.odb``, whose SDC was written again from the new
flow SDC, in ``/var/cache/grttest``; none went on to the detailed router.

- First, with the resizer's setup repair by sizing alone (margin 20 ps):
  after 13 minutes, and again after 8 more with at most four passes, it had
  not ended its first report line on 427 endpoints; a stack read showed it
  in ``repairSetup_Legacy`` recomputing delays. Taken out.
- Second (commit 7ae07ba's stage): slew repair 24 violations at the 15%
  margin, 31 buffers on 17 nets; hold repair 1,284 cells (register 420,
  scan input 49, SRAM 785, output port 30) where run 36 put 915; 181
  threshold swaps within 15 ps; both quad leaves to BUFx16f SLVT. After
  the swaps, 22 endpoints read up to -26.1 ps of hold at FF: the swaps had
  taken the hold repair's delay cells on port paths to SLVT. After the
  final global route, setup read -18.5 ps on 7 endpoints (run 36: -19.9 on
  13) and hold -2.1 ps on 1 at FF.
- Third (commit f2d906a's stage, the swaps leaving delay cells alone): the
  same repairs with 172 swaps. After the final global route, setup -18.5 ps
  on 7 endpoints, no hold failure in the flow's SDC. The probes on its
  ``5_1_grt.odb``: hold at FF, flow SDC +1.34 ps at worst (17,849 endpoints
  under 20 ps), func +1.34 ps (``row_colour[45]`` to
  ``g_bank[0]`` ``wd_in[45]``), shift +2.18 ps (``axi_araddr[4]``, where
  the first read -7.57 ps), func at SS +18.35 ps; the quad leaf 58.4 ps at
  TT (73.9 before). In func at FF ``scan_in[1]`` to
  ``g_entry[0].cov_q[24]/SI`` reads +24.82 ps with four HB cells on it.
  The SRAM write-data path at +1.34 ps is under the 10 ps margin after the
  swaps and the final global route; in run 36 such a path lost 12.5 ps to
  the ECO's extracted timing, so it may fail at sign-off.

Run 37 is a whole run of commit f2d906a.

The run
-------

Commit f2d906a was cloned clean into ``/work/rel122`` with an empty build
folder (``/var/cache/vrs_rel122``), and ``make signoff
SIGNOFF_ARGS="--record -j 12"`` ran from 07:04 UTC on 2026-12-24 without
moving the checkout. Since the flow's SDC changed, every stage differs from
run 35's from the tree on.

- Tree: 6,086 hold cells (register 2,605, scan input 123, SRAM 3,341,
  output port 17; 400.4 um2) where run 35 put 5,640 (362.7 um2): the tree's
  repair now sees the test modes' port budgets too.
- Global route before the repairs: setup -77.3 ps on 775 endpoints at SS
  (run 35: -48.6 on 201), hold -12.9 ps on 40 at FF.
- Repairs: 19 port buffers; slew repair 24 violations at the 15% margin,
  28 buffers on 18 nets; 11 scan links isolated; 313 hold cells in three
  rounds (register 62, scan input 30, SRAM 203, output port 18; 18.3 um2);
  700 threshold swaps within 15 ps; no clock leaf over 60 ps.
- After the repairs and the last global route: setup -2.3 ps on 1
  endpoint, hold -4.3 ps on 1 at FF (flow SDC); 587,371 um of wire, no
  overflow.
- The probes on its ``5_1_grt.odb`` at FF: func hold -4.25 ps at worst,
  on ``u_back.u_tile_memory.g_bank[0]`` ``wd_in[40]`` from
  ``u_back.u_store_out.row_colour[40]`` (8,884 endpoints under 20 ps), the
  next +1.57 ps (``g_bank[4]`` ``ce_in``); shift +5.99 ps (8,545 under 20
  ps); the ports' paths +12.07 ps at worst in func. The quad clock's
  leaves at TT: 56.6 ps at worst.

A hold guard for the global route's swaps (after the run began)
---------------------------------------------------------------

On run 37's own ``4_cts.odb`` (and its SDC), the global-route stage was run
again alone (two threads, ``/var/cache/grttest2``) with the swaps leaving
any cell whose output carries a path under 20 ps of hold slack
(``GRT_VT_HOLD_GUARD``). Up to the swaps it gave run 37's figures to the
0.1 ps (setup -53.3 ps on 311 after the scan links, 313 hold cells). The
first try read the hold slack inside the walk over the setup paths and
stopped on ``invalid command name "NULL"``: a hold query updates the timing
and empties the walk's paths, so the guard now reads after the walk. The
second: 609 cells swapped and 91 kept; after the last global route setup
-2.3 ps on 1 endpoint (as run 37), no hold failure in the flow's SDC, and
with the func SDC alone at FF the worst hold is +10.01 ps (run 37: -4.25
ps on ``g_bank[0]`` ``wd_in[40]``). The guard is in the flow since this
trial; run 37 ran without it.

Route and ECO
-------------

- Router: 19,476, 2,254, 1,423, 65, then 1 partway through the fifth
  iteration and 0 after the sixth; route stage 10,515 s (run 35: 6,602 s
  for seven iterations; this machine's iterations took 20 to 30 minutes).
- ECO, timed as sign-off times it, before its swaps: func SS setup -30.50
  ps on 46 endpoints; hold func FF -2.03 ps on 4, shift and capture FF
  -2.45 ps on 1 and TT -0.97 ps on 1; no clock pin over 58 ps at TT; 40
  pins over 300 ps of slew, all loads of one net driven by ``place8382``.
  Run 35 at the same point: -34.6 ps on 38 for setup and hold down to
  -8.88 ps on 44 endpoints.
- Four rounds of swaps (7, 7, then 4 and 4 cells) took func SS setup to
  -7.43 ps on 1 endpoint. The wire pass is off, so the hold misses stay:
  ``g_bank[0]`` ``wd_in[40]`` -2.03 ps, ``wd_in[16]`` -0.47, ``g_bank[4]``
  ``ce_in`` -0.35 and ``wd_in[31]`` -0.17 ps (func FF), the paths that the
  global route's probe had read at -4.25, +2.59, +1.57 and (under 20 ps)
  before the hold guard; and ``u_front.u_decoder.skid_data_q[12]/SI``
  -2.45 ps (shift and capture FF), -0.97 ps at TT.

Pictures
--------

``runs/r37_layout_units.png`` is run 37's final DEF drawn by ``make
layout-picture``; ``runs/r37_util_grt.png`` is ``make util-map`` on its
``5_1_grt.odb``: 56,146 standard cells, 8,713 um2 over the 22,884 um2
outside the macros (mean 38.1%), 4 squares of 20 um at 65% or more, the
highest 72.1% at x 81 to 101, y 141 to 161 um (between the result stores
at the north edge), then 69.6% and 69.5% in the band above the density
buffer (y 41 to 61 um).

Verdict
-------

``SIGNOFF FAIL vrs_slice (not signed off): 25 passed; failed: clocks; open:
slack, electrical``. Clocks passed 36 of 37 items and failed only because
its pending row had nothing left to cover; the row is removed. Slack:
setup func SS -7.432 ps on 1 endpoint (``g_entry[21].parity_q`` to
``g_entry[46].row_q[27]``), hold func FF -2.033 ps on 4, shift and capture
FF -2.453 ps and TT -0.970 ps on ``skid_data_q[12]/SI`` from
``scan_in[1]``: the ECO's figures to the picosecond. Electrical: slew over
0.32 ns on 32 pins at FF in each mode, worst 0.3334 ns (``_74488_/A``).
Sign-off's figures: cell area 8,632.12 um2, power 71.70 mW, wire 479,306
um. The run was stopped after the verdict, at the session's end: the own
checks, ``--release``, ``make views`` and ``make reports`` did not run.
