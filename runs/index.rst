Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner with 5% derates and 27 ps of setup uncertainty, in the functional
mode, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Decided
   * - 1
     - 18f46d5
     - synthesis
     -
     -
     -
     -
     -
     - 7,971 (depth 64)
     - ``WINDOW_DEPTH`` 56 (:doc:`r01_window_depth`)
   * - 2
     - a1056fc
     - detailed placement
     - +15.7
     - 0
     -
     - not reported
     -
     - 7,891
     - flow SDC with ``scan_en`` free, supply connection after placement (:doc:`r02_first_placement`)
   * - 3
     - a1056fc
     - detailed placement
     - +10.5
     - 0
     -
     - 0
     -
     - 7,940
     - placed timing within 5% of the period, outline kept (:doc:`r03_placement`)
   * - 4
     - 9d520ba (before its clock-gate and scan_out changes)
     - detailed placement
     - +16.2
     - 0
     -
     - 0
     -
     - 7,931
     - scan groups balanced to 4.3%, chains stitched (:doc:`r04_scan_groups`)
   * - 5
     - 9d520ba (before its clock-gate and scan_out changes)
     - clock tree
     - -120.6
     - -33.8
     -
     -
     -
     -
     - entry clock-gate enable from the busy flags, hold-only repair after the tree (:doc:`r05_first_clock_tree`)
   * - 6
     - 9d520ba (before its clock-gate change)
     - clock tree, hold repair
     -
     -
     - -215.5
     -
     -
     -
     - SRAM clock pins left to the tree builder (:doc:`r06_hold_repair`)
   * - 7
     - 9d520ba (before its clock-gate change), scripts of ec064c8
     - clock tree, hold repair stopped
     -
     -
     - -86.0
     -
     -
     -
     - AXI-domain flops at the end of group 0's last chain (:doc:`r07_sram_clock_buffers`)
   * - 8
     - 582bef3
     - clock tree, hold repair stopped
     -
     -
     - -63.3
     -
     -
     -
     - hold buffers (``HB*xp67``) freed for the repair (:doc:`r08_hold_repair_stop`)
   * - 9
     - b81146a
     - clock tree, hold repair stopped
     - -64.4 (tree, before repair)
     - -14.8
     - -39.9
     -
     -
     -
     - core-clock groups balanced, repair capped, pick gate enable (:doc:`r09_group_skew`)
   * - 10
     - b81146a
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     - superseded by the balanced tree (:doc:`r09_group_skew`)
   * - 11
     - 4b56d7f
     - clock tree, hold repair stopped
     -
     -
     - -41.5
     -
     -
     -
     - repair limits act only between passes (:doc:`r11_balanced_tree`)
   * - 12
     - b62de6c (synthesis to placement), 4373884 (clock tree on)
     - detailed route, stopped in its second iteration
     - -130.5 (tree, before repair)
     - -17.1
     - -71.4 (tree, no repair)
     - 0 (global route); 21,915 violations after the first detailed iteration
     -
     -
     - global-route layer adjustments, eligibility registered a cycle ahead, SRAM clock offset per SRAM (:doc:`r12_first_signoff`)
   * - 13
     - 13636a8
     - detailed route, stopped in its first iteration
     -
     -
     -
     - 0 (global route); 7,979 violations at 80% of the first detailed iteration, against 11,465 in run 12
     -
     -
     - global-route layer adjustments kept (:doc:`r13_layer_adjustment`)
   * - 14
     - b62de6c (synthesis to placement), 5a9d357 (clock tree and routing)
     - detailed route, stopped in its fourth iteration
     - -130.5 (tree, after the hold repair)
     - -17.05
     - -1.5 at FF (tree, placement parasitics)
     - 0 (global route); 1,301 violations after the third detailed iteration
     -
     - 9,480 with taps (tree)
     - hold repair by delay cells after the tree (``flow/hold_fix.tcl``); detailed routing must end within a session (:doc:`r14_hold_fix_routing`)
   * - 15
     - 2812ee9 with placement density 0.45 and a site of padding (not committed)
     - clock tree (trial)
     - -171.0 (tree; placed -55.5, run 14 -43.0)
     - -58.36 (tree; placed -17.77, run 14 -0.63)
     -
     -
     -
     - 7,886 (placed)
     - lower density with padding spreads the cells and costs setup; not taken as it stands (:doc:`r15_density_trial`)
   * - 16
     - b62de6c (synthesis to placement), 5a9d357 (clock tree), b100bae (routing), 7d97e4a and b1c3242 (ECO, final, GDS, sign-off)
     - GDS and sign-off (no verdict: the sdc audits were stopped with the session)
     - -236.3 (routed, extracted, func at SS)
     - -159.7
     - -43.5 at SS (shift and capture); 640 endpoints at FF in func
     - 0 (global route)
     - 12 router violations after four iterations; sign-off DRC 1 marker and 1 short from VSS to a window clock net (b1c3242)
     - 9,480 with taps (routed)
     - ECO extraction drops the router's patches, fixed; routing ends within a session once bounded (:doc:`r16_first_full_pass`)
   * - 17
     - 58de1c9 with the clock gates moved to their registers and a BUFx12 tree (branch, merged after the run)
     - clock tree and global route (trial on run 14's placement)
     - -126.5 (tree, after the hold repair)
     - -15.85
     - -5.5 at FF (tree, placement parasitics)
     - 0 (global route, 24.96% of resources, 602,717 um)
     -
     -
     - clock gates at their registers and a BUFx12 tree taken (:doc:`r17_clock_gate_placement`)
   * - 18
     - b30ec4b
     - global route (clock tree with its hold repair)
     - -75.2 (tree; placed +30.5, run 14 -43.0)
     - -2.17
     - -14.5 at SS (tree, placement parasitics)
     - 0 (global route, 24.83% of resources, 598,553 um)
     -
     -
     - the ready bit closes placement and halves the tree's worst slack; hold cells at SRAM pins cost the far banks' setup (:doc:`r18_ready_bit`)
   * - 19
     - 90efc55
     - clock tree (on run 18's placement)
     - -62.2 (tree, pick gate enable)
     - -1.15
     - -14.5 at SS (tree, placement parasitics)
     -
     -
     -
     - no delay cell at an SRAM pin with a gate before it; pick register by an enable; setup repair on the tree (:doc:`r18_ready_bit`)
   * - 20
     - cc007ba
     - global route (clock tree with setup repair and hold repair)
     - -23.2 (tree, placement parasitics)
     - -0.31
     - -8.4 at FF, -8.1 at SS (tree, placement parasitics)
     - 0 (global route, 23.35% of resources, 566,292 um)
     -
     -
     - the RTL and tree for the next full pass (:doc:`r20_pick_enable`)
   * - 21
     - 6933dd0
     - GDS; sign-off without the sdc audits
     - +4.1 (routed, extracted, after 365 threshold swaps; -37.7 before them)
     - 0
     - -29.6 at SS, -20.2 at FF (303 endpoints), no ECO hold repair
     - 0 (global route); 14 router violations after four iterations
     - no marker beyond a stock block's on 69 windows; 4 shorts in LVS
     - 9,006.2 with taps (56.17%); 9,333.9 with the ECO's hold cells (57.19%)
     - the changed RTL routes and meets setup; RTL freeze with the outline 223.56 x 149.04 um; hold before routing and the denser grid for the next pass (:doc:`r21_routed_pass`)
   * - 22
     - 89dc9e8
     - whole sign-off on run 21's checkpoint (no stage rebuilt)
     - +4.1 (routed, extracted)
     - 0
     - -29.6 at SS, -20.2 at FF (303 endpoints)
     - as run 21
     - none beyond a stock block's on 69 windows; 4 shorts in LVS
     - 8,915.4 without taps (sign-off's figure)
     - verdict SIGNOFF OPEN: 23 checks pass, open routing, ir, lvs, slack, electrical; the sdc audits take about 50 minutes, not hours (:doc:`r22_whole_signoff`)
   * - 23
     - 69e1770 (branch next-grid)
     - detailed route on the frozen outline with the denser grid
     - (not timed; no ECO)
     -
     - 1,115 endpoints under 5 ps at FF after the tree's four rounds
     - 0 (23.39% of resources, 566,305 um); 36 router violations after four iterations
     - not run
     - not measured
     - macro pins on tracks (floorplan check); grid pairs only inside the core; IR on the denser grid 0.99% / 1.15% (sign-off) and 1.85% / 1.70% (own check, 1.25 times) (:doc:`r23_next_grid_route`)
   * - 25
     - 0b65d71
     - detailed route (ECO stopped)
     - -29.7 (extracted)
     - -0.81
     - -3.9 (FF)
     - 0
     - 0 router violations
     -
     - repairs before detailed routing; router converges in seven iterations; pick3 not taken (:doc:`r25_repairs_before_route`)
   * - 26
     - 97c3888 to 0445818
     - whole sign-off from an empty build folder
     - +4.6 (sign-off)
     - 0
     - +0.5 (FF)
     - 0
     - 0 router violations; none beyond a stock block's on 69 windows; LVS clean
     - 9,240 (sign-off's figure)
     - SIGNOFF PASS; ECO without hold rounds, with margin and slew threshold swaps (:doc:`r26_closing_run`)
   * - 27
     - 30aea52 (ECO stage on run 26's routed database)
     - ECO and final stage, sign-off slack
     - +3.35 (sign-off and ECO alike)
     - 0
     - +0.50 (FF)
     - 0
     - no router run
     -
     - shift SDC holds ``scan_en`` on the scan flops' SE pins; the ECO times each mode and corner as sign-off does, margin 1 ps (:doc:`r27_shift_sdc_and_eco_timer`)
   * - 28
     - 30aea52 (release 1.0.1)
     - whole sign-off from an empty build folder on a clean clone, uninterrupted
     - +3.35 (sign-off and ECO alike)
     - 0
     - +0.50 (FF)
     - 0
     - 0 router violations; none beyond a stock block's on 69 windows; LVS clean
     - 9,240 (sign-off's figure)
     - SIGNOFF PASS, release run PASS (record 24 of 24); shift times every register behind the clock gates (:doc:`r28_release_1_0_1`)
   * - 29
     - a944503 (tools) on run 28's databases
     - no build; timing of run 28's tree, global route and final databases
     -
     -
     - +0.0 (final, flow SDC, FF)
     -
     -
     - 9,240 (run 28)
     - hold cells of 1.0.1 are 13,865 (tree 9,556, global route 4,309); causes by class: chain order across leaf nets, SRAM clocks 17 to 75 ps after their registers, one margin at 5 ps and the next at 10 (:doc:`r29_hold_causes`)
   * - 30
     - a944503 (trials before it)
     - global route (trial 3)
     - -9.3 (global route, after swaps, 5 endpoints)
     - 0.01
     - 0 (global route, FF)
     - 0
     -
     -
     - chains ordered by the tree, SRAM taps per macro, margin 10 at the tree: 5,568 + 389 hold cells; scan wire +28 mm, setup worse at global route (:doc:`r30_hold_fix_trials`)
   * - 31
     - a944503 (release 1.1)
     - whole sign-off from an empty build folder on a clean clone, uninterrupted
     - +5.51 (sign-off and ECO alike)
     - 0
     - +0.83 (FF)
     - 0
     - 0 router violations after five iterations; LVS clean
     - 8,615 (sign-off's figure)
     - SIGNOFF PASS, release run PASS (record 24 of 24); hold cells 5,957 (global route 389), standard-cell power 22.86 mW (:doc:`r31_release_1_1`)
   * - 32
     - dd341aa (views) on run 31's database
     - no build; timing models written again and compared with the block's own timing
     -
     -
     -
     -
     -
     - 8,615 (run 31)
     - release 1.1's models counted the inputs' BUFx4 (17 ps at core_clk) and the 5 fF output load twice (11 to 16 ps): 100 of 100 SS arcs off by 6.7 to 32.3 ps; models now written without the driving cell, all within 2.1 ps at SS, TT and FF; make views-model-check (:doc:`r32_timing_model_driver`)
   * - 33
     - 8745f06 to d6c1fa0 (floorplan trials 1, 2, 3 and 1b) on run 31's synthesis
     - global route with its repairs, no detailed route
     - -19.9 (trial 1b, after the repairs, global-route parasitics)
     - -0.06
     - 0 (global route, FF)
     - 0
     -
     - 8,625 (trial 1b, without taps)
     - 540-row outline (220.32 x 146.88 um), 55.64%; density buffer in the south-west corner; chain paths shortened in each leaf and scan links taken off near-failing launch nets; trial 1b's wire 582,408 um against run 31's 594,292 (:doc:`r33_outline_trials`)
   * - 34
     - cb49e36 (tools; run 26's logs, and the ECO's sequence on a copy of release 1.1's routed database)
     - detailed route, first iteration (one call to its end, a second stopped at 30%)
     -
     -
     -
     -
     - 1,787 markers after the first call's first iteration (50 delay cells)
     -
     - run 26's ECO router went over the whole block because the DRT-1231 recovery ran ``detailed_route`` a second time in the session after the first call had stopped; the stage now stops there and writes the database for a router session of its own (:doc:`r34_eco_router_cause`)
   * - 35
     - d6c1fa0 (release 1.2 candidate)
     - whole sign-off from an empty build folder on a clean clone, uninterrupted
     - -10.5 (after the ECO's 53 swaps)
     - -0.03
     - -8.9 (shift FF, scan inputs)
     - 0
     - 0 router violations after seven iterations
     - 8,625 (sign-off's figure)
     - SIGNOFF FAIL: slack, clocks (2 clock pins at 63.4 ps, TT) and electrical (41 pins of one net over 0.32 ns); the outline is 2.9% smaller; no release (:doc:`r35_release_1_2_candidate`)
   * - 36
     - 82eb7c6 (the ECO's wire pass)
     - whole sign-off from an empty build folder on a clean clone; stopped in the ECO's second router session (the first ended on DRT-1231) by the session's end
     - -10.5 before the wire pass (as run 35); none read after it
     - -0.03 before the wire pass
     - -8.9 before the wire pass
     - 0
     - 0 router violations after seven iterations (as run 35); the ECO router: 1,765 and 772 markers, then DRT-1231 in its third iteration
     -
     - the first wire pass put in 169 delay cells, split net8311 over 4 buffers, upsized one clock driver and resized 2 cells for setup; no verdict; the SRAM clock pins were wrongly taken as register clock pins, fixed after the run began (:doc:`r36_eco_wire_pass`)
   * - 37
     - f2d906a
     - ECO, sign-off (see record)
     - -7.4 (ECO, after its swaps)
     - -0.007
     - -2.45 (shift FF); -2.03 (func FF)
     - 0
     - 0 router violations after six iterations (19,476 to 0)
     -
     - the test modes' port budgets in the flow's SDC and the global route's repairs take run 35's shift and port hold misses and its clock-leaf slew; the global route's swaps after its hold repair cost the tile banks' write data hold, which 060a7f3's hold guard keeps at +10.01 ps on the same tree (:doc:`r37_release_1_2`)
   * - 38
     - 013dd80
     - sign-off (see record)
     - +1.3
     - 0
     - -9.46 (func SS); -8.17 (func FF)
     - 0
     - 0 router violations after seven iterations (19,960 to 0)
     - 8,609
     - the mended RTL laid out on the 540-row outline; an incremental global route that ends with overflow is followed by a whole one; SIGNOFF OPEN on func hold at port paths and on one net's capacitance and one pin's slew, with every own check passing (:doc:`r38_mended_rtl`)
