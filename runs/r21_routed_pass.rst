Run 21: the changed RTL routed, with a timing ECO on the routed block
=====================================================================

Run 20's database (commit cc007ba: the ready bit, the pick register by an
enable, the clock-tree stage with its setup repair) taken through the route
stage of commit acc9bae (content equal to cc007ba's up to the clock tree, so
the stages before it were up to date and not run again), on twelve threads. The
ECO stage ran twice on the routed database: with hold rounds (commit 7d3802f,
stopped in its router pass) and without them (branch ``release21``, 6933dd0),
which gave the checkpoint that went through the final stage, GDS and the
sign-off checks.

Detailed route
--------------

Global route as in run 20 (no overflow, 23.35% of the resources, 566,292 um).
The detailed router, bounded to four iterations as in run 16:

.. code-block:: none

   iteration   time     violations after it      (run 16)
   0           42:52    17,580                   17,921
   1           56:08     1,889                    1,912
   2           36:36     1,049                    1,301
   3           23:44        14                       12
   total 2:39:23 for the router, 10,401 s for the stage (global route included), peak 28.4 GB

   after iteration 3:  V3 cut spacing 3, M1 spacing 1, M3 spacing 1, M2 recheck 3, M3 recheck 1,
                       M2 short 2, M3 short 2, M4 short 1
   wire 456,808 um (M2 61,556, M3 140,656, M4 120,288, M5 75,733, M6 55,531, M7 3,040); 589,583 vias

ECO stage on run 21
-------------------

With the hold rounds (main at 7d3802f, twelve threads), flow SDC, extracted
parasitics:

.. code-block:: none

   eco: routed, extracted: slow max: 180 failing endpoints, worst -37.7 ps, total -1.82 ns
   eco: routed, extracted: slow min: 1 failing endpoints, worst -2.6 ps, total -0.00 ns
   eco: routed, extracted: fast min: 377 failing endpoints, worst -22.6 ps, total -1.77 ns
   eco: extracted, after threshold swap round 1 (333 cells): slow max: 11 failing endpoints, worst -20.7 ps, total -0.07 ns
   eco: extracted, after threshold swap round 2 (32 cells): slow max: 0 failing endpoints, worst 0.0 ps, total 0.00 ns
   eco: extracted, after threshold swap round 2 (32 cells): slow min: 21 failing endpoints, worst -29.7 ps, total -0.14 ns
   eco: extracted, after threshold swap round 2 (32 cells): fast min: 507 failing endpoints, worst -26.2 ps, total -2.95 ns
   eco: 365 cells swapped to SLVT
   hold_fix: round 1: ... ; round 6: 1 endpoints under 10 ps (fast 1, slow 0)
   hold_fix: 4471 cells inserted in all                (57 s)
   eco: extracted, changed nets as pin loads, after the repair: slow max, slow min, fast min: 0 failing endpoints
   eco: 8133 instances new, moved or resized; 8522 nets lose their wires
   detailed route, iteration 0:  Completing 80% with 11210 violations.   (at 33 minutes; stopped)

Placement parasitics on the tree had read -23.2 ps (run 20); the routed,
extracted block read -37.7 ps, much nearer than run 16's 100 ps, and two
rounds of threshold swaps (365 cells) met setup at SS. Hold is the open part:
the fast corner's extracted clock skew leaves 507 endpoints failing
(worst -26.2 ps) after the tree's repair to 5 ps.

The ECO's router does not route only the changed nets: its first pass went
over the whole block, with the violation counts of a first pass from
scratch (run 21's own first pass had 8,021 at 80%). With
``ECO_ROUTE_ITERATIONS = 1`` it would have stopped after its second pass,
where the route stage still had 1,889 violations; a clean result needs the
four passes of the route stage, about two and a half hours.
The ECO with hold rounds was stopped in that first pass. The checkpoint that
went through sign-off (below) is the ECO without hold rounds: threshold swaps,
fill and extraction (branch ``release21``, 223 s), so that the router's 14
violations stand; hold is left to the next pass. A hold margin of 30 ps at
the tree in place of 5 ps was tried there (branch ``next-grid`` on the frozen
outline, floorplan to clock tree, 1,795 s): 15,815 endpoints were under it,
and the repair put in 34,408 cells, against 9,484 at 5 ps in
run 20, so the margin went back to 5 ps (a837544) and the routed misses stay
with the ECO, whose router needs the four passes.

ECO stage, developed on run 16's routed block
----------------------------------------------

Before run 21 reached it, the new ECO stage ran on run 16's routed database
(a copy, two threads, outside the stage). Flow SDC, extracted parasitics:

.. code-block:: none

   eco: routed, extracted: slow max: 3138 failing endpoints, worst -233.7 ps, total -154.77 ns
   eco: routed, extracted: slow min: 7 failing endpoints, worst -26.0 ps, total -0.10 ns
   eco: routed, extracted: fast min: 756 failing endpoints, worst -24.8 ps, total -3.02 ns
   eco: extracted, after threshold swap round 1 (2874 cells): slow max: 604 failing endpoints, worst -173.4 ps, total -11.11 ns
   eco: extracted, after threshold swap round 4 (16 cells): slow max: 4 failing endpoints, worst -121.5 ps, total -0.15 ns
   eco: extracted, after threshold swap round 4 (16 cells): slow min: 36 failing endpoints, worst -19.5 ps, total -0.26 ns
   eco: extracted, after threshold swap round 4 (16 cells): fast min: 702 failing endpoints, worst -23.6 ps, total -3.56 ns
   eco: 2957 cells swapped to SLVT                     (264 s; flops were not yet swapped in this trial)
   eco: 20 port buffers                                (the 19 scan ports of run 16's electrical check, and test_mode)
   [INFO RSZ-0034] Found 11 slew violations.           (set_max_transition 320 ps, extracted wires)
   hold_fix: round 1: 4048 endpoints under 10 ps (fast 4040, slow 131)
   hold_fix: round 6: 0 endpoints under 10 ps (fast 0, slow 0)
   hold_fix: 5190 cells inserted in all                (198 s)
   eco: extracted, changed nets as pin loads, after the repair: slow max: 1 failing endpoints, worst -114.6 ps, total -0.11 ns
   eco: 10827 instances new, moved or resized; 11694 nets lose their wires

The SLVT twins of the kit's cells differ from the LVT and RVT ones only in
the threshold layer of their LEF obstructions, so the swap keeps every wire
and the extracted parasitics stand. The remaining worst path of run 16 ends
at the pick register's clock-gate enable, which run 20's RTL no longer has.
The resizer's own setup repair (sizing and threshold swaps, no buffering)
made no step in 20 minutes on run 16's 2,290 endpoints and was left out
(``ECO_SETUP_PASSES = 0``). The trial's detailed route on two threads was
stopped when run 21 needed the cores: its pin access alone took over an
hour on two threads, so the trial says nothing of the router's result.

The hold repair on the routed block needs 5,190 delay cells with a 10 ps
margin, about half of them for the fast corner's extracted clock skew; their
area counts in the routed utilization.

Power grid for the next pass
----------------------------

The grid was rebuilt with ``pdngen`` on a copy of run 16's routed database
(signal wires left as they were; only the supply nets matter to the drop),
and the project's own IR check (func, 1.25 times the estimated peak) ran on
each copy:

.. code-block:: none

   grid                                                     VDD      VSS
   run 16: M8/M9 pairs of 1.6 um every 12.5 um, M7 stacks   5.68%    5.83%
           every 25 um
   M8/M9 pairs of 1.9 um every 6.25 um                      3.73%    3.71%
   M8/M9 every 12.5 um as above, M7 stacks every 12.5 um    3.05%    2.94%
   M8/M9 and M7 stacks every 6.25 um                        2.66%    2.54%   (limit 3%)

Sign-off's own figure for run 16 was 3.44% against 2.4%; its drop map (VDD
cell terminals in 10 um bins) ran from 5 mV next to the bumps to 24 mV
between them, with an average of 12.3 mV, so the resistance is in the mesh
and the stacks, not at one spot. The last grid is on branch ``next-grid``
(a17d2a2), with sign-off's IR sources on every strap under each bump's pad
(57c0777); it changes the floorplan stage and takes a full pass. Building it
also showed that ``pdngen`` reads ``-offset`` as the first strap's centre
line: run 16's pairs stand 0.8 um west of the bump columns, and sign-off's
IR sources lie on their straps' east edges.

Sign-off run time
-----------------

A second ``make signoff`` of run 16 (branch ``release16`` with main's pending
rows, ``-j 3``, the route running beside it) was stopped after 95 minutes:
with three jobs, the audits of the three modes ran one after another, and
the capture audit had not started. The checks that ended agreed with run
16's first runs (lvs, electrical, slack, ir, routing, drc open; the rest
pass, antenna N/A).

One audit query, ``find_timing_paths -path_delay min_max -from`` a port, on
run 16's routed block at SS (openroad, one thread):

.. code-block:: none

   port           func       capture
   ret_data[1]    0.71 s     4.09 s
   quad_data[3]   0.69 s     4.11 s     (no path in either mode)
   store_ready    0.84 s     4.00 s
   scan_in[5]     0.55 s     4.28 s

The cost is per query, not per path: the four scan group clocks, timed
together, carry four times the tags of the core clock. With about 900 ports
audited twice, shift and capture take about two and a half hours each, so a
whole sign-off run needs ``-j 12`` (all three audits at once) and about three
hours.

Sign-off of the checkpoint
--------------------------

Branch ``release21`` (6933dd0, merged into main): ECO without hold rounds
(223 s), final and GDS (596 s for the three stages). Then
``signoff run signoff/vrs_slice.toml --only`` every check that needs no sdc
audit (lock, antenna, placement, size, structure, design, grid, equiv, lvs,
crossings, macros, power, parasitics, electrical, slack, corners, gatesim,
routing, ir, rtl, drc, levels), ten jobs, 1,105 s:

.. code-block:: none

   PASS  lock, placement, size, structure, design, grid, equiv, parasitics, corners, crossings,
         macros, power, gatesim (24 of 24), rtl
   N/A   antenna (the kit has no antenna rules), levels (no hardened block)
   OPEN  slack        45 of 54 items passed
         setup: met in every mode at SS, TT and FF (worst +4.1 ps)
         fail hold/func/SS: -0.029631 ns, u_back.u_store_out.read_half_q to g_slot[0].pixels_q[391] SI; 24 of 26360 endpoints
         fail hold/func/TT: -0.014224 ns, same path; 34 endpoints
         fail hold/func/FF: -0.020238 ns, u_back.u_upsampler.bank_data[505] to g_bank[7] wd_in[57]; 303 endpoints, 1.088 ns in all
         shift and capture: SS -29.6 ps (22), TT -14.2 ps (33), FF -20.2 ps (267)
   OPEN  electrical   15 of 19 items passed
         fail slew/MODE/SS: 23 pins over; worst u_back.u_window.g_entry[22].u_entry_gate.u_icg/ENA 0.3662 ns (at most 0.32)
         fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0] ... (the 16 scan_out)
   OPEN  ir           drop/VDD 3.451 % (at most 2.4) at g_bank[1]; drop/VSS 3.1401 % at sram_clkbuf_2 (132.1, 102.1)
   OPEN  routing      4 of 11 items passed: V3 cut spacing 3, M1 spacing 1, M3 spacing 1, shorts M2 2, M3 2, M4 1
   OPEN  lvs          4 shorts: VSS to _06492_ to _06708_, _05692_ to aq_fine_cov[56], _01416_ to net7555, net7710 to net7725
   FAIL  drc          3 of 4 items passed: no marker beyond a stock block's on the 69 sampled windows (35,751 markers in
                      16 rules that stock blocks break too); the only failure is the pending row, which is now removed
   figures: synth_cells=47353 die_area_um2=32599 core_area_um2=32202 cell_area_um2=8915.4 wire_length_um=4.5681e+05
            power_mw=71.868 period_ns=0.909 setup_slack_ns=0.004145 hold_slack_ns=-0.029631
   SIGNOFF FAIL vrs_slice (not signed off): 14 passed; failed: drc; open: routing, ir, lvs, slack, electrical; ...;
           not run: bench, coverage, mutants, frozen, clocks, sdc, constrained, exceptions, rebuilt, goals, faults, record

Not run here: bench, coverage and mutants (RTL checks; bench-check passes on
this RTL), and clocks, sdc, constrained, exceptions, goals, faults and record,
which wait for the sdc audits (about three hours for a whole run).

The project's own checks on the checkpoint (``make scan-shift reset-x ir
targets``, and reset-x on the routed netlist):

.. code-block:: none

   scan_shift: PASS, 16 chains, 931 shift cycles          (routed netlist, 12,565 flops)
   reset_x: PASS, 619 core and 449 AXI cycles checked     (RTL, and the routed netlist)
   FAIL  func VDD: 91.90 mW, worst drop 29.67 mV (4.24%) at clkbuf_2_1_0_u_back.u_window.g_entry[38].entry_clk (69.1, 48.3)
   FAIL  func VSS: 91.90 mW, worst rise 30.33 mV (4.33%)
   pass  shift VDD 0.91%, shift VSS 0.92%
   pass  routed utilization, 56% target             56.17% (cells 9006 with taps 91, macros 9081, core 32202 um2)
         routed standard-cell area                  9006.2 um2 with taps, 8915.4 um2 without
   pass  SLVT share, at most 35%                    12.21% (6884 of 56385 cells)
         3:2 outline at 56%, on the row grid        die 221.94 x 147.96 um (32838 um2)

The ECO's hold repair, run again on the same routed database up to the
repair and written without routing (``make targets`` on that database):

.. code-block:: none

   FAIL  routed utilization, 56% target             57.19% (cells 9334 with taps 91, macros 9081, core 32202 um2)
         standard-cell area                         9333.9 um2 with taps, 9243.1 um2 without (4,471 hold cells placed, not routed)
   pass  SLVT share                                 11.31%
         3:2 outline at 56%, on the row grid        die 223.56 x 149.04 um (33319 um2), core 222.48 x 147.96 um (548 rows)

.. image:: r21_layout.png

Run 21's GDS, metal 3 to metal 7, at 720 pixels.
