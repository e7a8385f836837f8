# Graciosa-VRS

Graciosa-VRS (`vrs_slice`) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it fetches the bin's fragment-density map over AXI4,
turns the rasterizer's 4x4 coverage stamps into coarse quads at the rate that
the map and the draw state choose (1x1 to 4x4), sends them to the shader
cluster, takes the shaded quads back in any order, and writes their fragments
into an eight-bank tile memory in API order for overlapping pixels. At bin end
the tile memory streams out to the resolve unit. The block is one flat level in
ASAP7 at 1.1 GHz, with eleven SRAM macros, on a die of 220.32 x 146.88 um
(release 1.1: 223.56 x 149.04 um).

![The released block: the eleven macros by function, standard cells in 2 um tiles coloured by unit](runs/r31_layout_units.png)

The picture is the released block, drawn from its final DEF by `make
layout-picture` in run 31.

## Status

Main holds the design on the release 1.2 outline, 540 core rows in a 3:2 die
of 220.32 x 146.88 um (floorplan document, Outline), with two faults of the
release 1.1 RTL mended (commit 79ff25f):

- A return captured at the edge that allocates its tag was taken as the new
  quad's return, although that quad leaves on `quad_valid` only in the next
  cycle. The ordering window now holds the tag allocated at each edge for one
  cycle and matches no return to it, so such a return is dropped and its
  credit given back, as for any tag that is not waiting (interface, Shaded
  returns). This adds seven flops to the window's control.
- The assertions that look back over several cycles (`writeback_latency` in
  the back end, `return_ready` in the ordering window) compared samples from
  before a short core reset with the cleared state after it, and stopped a
  simulation after a legal core reset 0 or 1 cycles after a return. They now
  hold only where every sample they read was taken outside a reset. This
  changes no netlist.

The bench's `core_reset` and `credit_skew` runs carry a test of each
(verification document, Returns across a reset and Stray returns at
allocation), and both fail on the RTL before the mend.

Run 38 laid the mended RTL out on this outline with the flow of commit
013dd80. `make gds` ran on a clean clone of 79ff25f with an empty build
folder from 22:12 UTC on 2026-12-24, and its route stage ran again from the
tree's database after the global route's handling of congestion was mended
(run 38 record). `make signoff SIGNOFF_ARGS="--record -j 12"` then ran on a
clean clone of d58e02e with that build folder, in which every flow stage was
up to date. The router ended at zero violations, and the project's own
checks passed on the routed block: scan shift (16 chains, 933 cycles), the
four-state reset simulation on the RTL and on the routed netlist, static IR
in each mode (func 1.30% on VDD), and the targets (routed utilization
55.60%, SLVT share 11.93%, the die exactly 3:2 and 2.9% smaller than release
1.1's, no smaller legal outline in the band). The sign-off command gave
`SIGNOFF OPEN vrs_slice (not signed off): 26 passed; open: slack,
electrical`:

- `slack`: setup is met (+1.29 ps at func SS), and shift and capture meet
  hold, but func hold misses by up to 9.46 ps at SS, 8.68 ps at TT and 8.17
  ps at FF, on 2, 2 and 8 endpoints. The worst are the paths from
  `scan_in[5]` and `scan_in[8]` to the first flops of their chains and from
  `quad_credit` to its port register, whose clocks arrive 55 to 70 ps after
  the register from which the ports' budgets count.
- `electrical`: one AOI21x1 drives 23.57 fF against its 23.04 fF limit, and
  one scan input sees 0.3204 ns of slew from its scan-link delay cell.

Main is therefore not signed off, and it is not a release. `signoff/pending`
lists both misses with run 38's figures.

Release 1.1, the design and flow of commit a944503, stays the release. Its
RTL has both faults above. It passes the sign-off command (SIGNOFF PASS) and
the project's own checks, but the design is not signed off, because one miss
remains on the pending list (below). Release 1.1 was built and judged by run
31, one uninterrupted `make signoff SIGNOFF_ARGS="--record -j 12"` on a clean
clone of a944503 with an empty build folder: SIGNOFF PASS for vrs_slice in
func, shift and capture at SS, TT and FF (28 checks pass, 6 not applicable),
and the own checks pass on the same routed database. It is rebuilt by `git
clone`, `git checkout a944503` and `make signoff` in that checkout with an
empty `build` folder. The timing models that its flow writes count the
inputs' driving cell and the output load twice, 6.7 to 32.3 ps at SS; run 32
wrote them again from run 31's database with the corrected views flow (`make
views`, checked by `make views-model-check`), within 2.1 ps of the block's
own timing at SS, TT and FF.

The remaining miss is the pick rate of overlapping quads. With the ordering
window's ready bit, a quad waits one cycle more behind an overlapping quad of
one write cycle, so a chain of 16 overlapping 1x1-rate quads is picked in 31
cycles, where the requirements' one coarse quad per cycle gives 16 (bench run
`ordering`, figure `overlap_chain_cycles`). Three designs of the pick were
tried (design review, case 16). The third reached 16 cycles but failed setup
after the clock tree and the bench's tag check, so the frozen RTL stays. The
miss stays listed in `signoff/pending` as a deviation for the customer to
accept.

Release 1.0.1 stays buildable from commit 30aea52 (run 28), and release 1.0
from 0445818 (run 26).

What main changes against release 1.1, besides the RTL mends above:

- The outline: 540 core rows in place of 548, derived from release 1.1's
  routed area (floorplan document, Outline). `make targets` fails outside
  55.5% to 56%, off an exact 3:2 die on the site and row grids, or where a
  smaller legal outline would also land in the band.
- The density buffer sits mirrored in the south-west corner, with the AXI
  pins beside it (run 33 record).
- The chains: each leaf's path is shortened by reversals, and a register
  that launches a path within 50 ps of failing at global route hands its
  scan link to a delay cell.
- The hand-off timing models are written without the inputs' driving cell
  and compared with the block (run 32 record).
- The flow's SDC adds the test modes' port budgets, against each group's
  scan clock, to the functional ones, so that the tree's and the global
  route's hold repairs see the ports' paths of shift and capture.
- At global route, paths from input ports are held to 30 ps, output ports
  get delay cells in front of their buffers, the slew repair aims 15% under
  0.32 ns, and the threshold swaps take paths within 15 ps of failing setup
  but leave hold delay cells and cells on paths under 20 ps of hold alone.
  Register clock pins over 60 ps get a BUFx16f SLVT leaf, and an
  incremental route that ends with overflow is followed by a whole global
  route.
- The ECO's wire pass is off (run 36 record).

What changed since release 1.0.1 (30aea52, run 28): the hold buffering is
taken back at its causes, with the RTL, the outline and the limits unchanged.
The 1.0.1 block held 13,865 hold delay cells (9,556 put in after the tree and
4,309 after global route; 1,024 um2, 11% of the cell area), more than the
4,309 that its records counted. Run 29 gives the causes by class:

- Scan inputs: the chains were stitched in snake order before the tree, and
  9,220 of the 12,549 links joined flops on different leaf nets, where the
  skew of the two leaves and the on-chip variation of the unshared clock
  path took 5,318 links under the 10 ps margin. The chains are now ordered
  after the tree, leaf by leaf (`flow/scan_order.tcl`). 11,270 links share a
  leaf, and the scan inputs' cells fell from 6,668 to 160. Groups, chain
  lengths and the AXI domain's place are as in 1.0.1.
- SRAM inputs: every macro's clock had been taken one buffer level above the
  registers' leaf net, and it arrived 17 to 75 ps (FF) after its launching
  registers', against a 50 ps hold time. Each macro now times its taps and
  takes the one with most hold that leaves 50 ps of setup at its inputs
  (`flow/cts_post.tcl`). The result stores and the density buffer moved two
  levels up, and the tile banks, bound by their write data's setup, stay
  one level up. SRAM cells: 4,948 to 3,798.
- Margins: the tree's repair aimed at 5 ps and the global route's at 10 ps,
  so 2,620 scan inputs took a second cell. Both now aim at 10 ps, the margin
  that the measured spread from global route to the extracted block
  supports (run 29), and the tree's repair runs six rounds.
- Cells: the repair takes the delay cell of least area that covers the need
  (HB1xp67 in place of BUFx2).

Hold cells fell from 13,865 to 5,957 (tree 5,568, global route 389), cell
area from 9,239.96 to 8,614.55 um2, and standard-cell power in the peak
window from 23.62 to 22.86 mW (sign-off's figures). The cost is the
scan wire. The links are 28 mm longer, global-route wire is 4.9% longer, and
the launching flops' QN pins drive it: setup at global route read -46.6 ps
before the threshold swaps (run 28: -35.0), and the ECO swapped 28 cells
(run 28: 19). Routed setup is +5.51 ps at func SS.

What the flow does, in short: after the tree, the chains are ordered by the
tree, each SRAM takes its clock tap, setup is repaired and hold is repaired
with delay cells (5,372 in run 38). Port buffers, slew repair, hold repair at
SS and FF (398 cells in run 38) and threshold swaps (489) run after global
route, so that the detailed router routes them once. The router reached zero
violations in seven of its 21 allowed iterations in run 38. On the routed,
extracted block the ECO swaps cells to SLVT on paths within 1 ps of failing
setup and on drivers of pins over 0.30 ns (3 cells in run 38, which changed
no wire), then fills.

Open items: the sign-off misses of main (above, run 38's figures) and the
pick rate of overlapping quads, all in `signoff/pending`.

`vrs_slice` is one flat level, so flat timing across a hierarchy does not
apply.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Worst setup slack at SS, placed (5% OCV, 27 ps uncertainty, scan flops, chains and clock gates in) | no worse than -45 ps | +30.5 ps (placement parasitics, ideal clocks) | run 18, b30ec4b |
| Window depth | multiple of 8 from 32 to 64, nearest 50,000 cells | 56 (47,915 synthesized cells) | run 1, 18f46d5 |
| Outline | 3:2 at 56% routed utilization; since 1.2 a 3:2 die on the site and row grids at 55.5 to 56.0% (`make targets`) | main: die 220.32 x 146.88 um (32,360.6 um2, 2.9% below 1.1), 540 rows, 55.60% routed, the smaller 538-row outline would give 56.01%; release 1.1: 223.56 x 149.04 um (33,319 um2), 54.04% | run 38, 013dd80 (not signed off); run 31, a944503 |
| Placed utilization | 50 to 56% (floorplan check) | 51.3% (cells 7,816 um2, macros 9,081 um2, core 32,918 um2) | run 26, 97c3888 |
| Scan groups | flop counts within 10% of each other | 3,173 / 3,212 / 3,041 / 3,139 scan flops in groups 0 to 3, 5.6% apart (floorplan check on the placed database; group 0 includes the AXI-domain flops) | run 26, 97c3888 |
| Scan chains | 16, four a group, none leaving its group | 16 chains of 760 to 803 flops (floorplan check), ordered by the clock tree since 1.1, described in the final scan chain description | run 31, a944503 |
| `drain_cycles` | at most 272 | 265 | bench, cc007ba |
| `quad_cycles` | at most 528 | 512 | bench, cc007ba |
| Pick rate of overlapping quads | one coarse quad per cycle in each direction | 16 overlapping 1x1 quads picked in 31 cycles (`overlap_chain_cycles`); a deviation, open after three designs | bench, cc007ba; run 25 |
| Sign-off verdict | SIGNOFF PASS | release 1.1: SIGNOFF PASS for vrs_slice: 28 checks pass, 6 not applicable, in one uninterrupted run from an empty build folder (run 31, a944503); main: SIGNOFF OPEN, 26 pass, slack and electrical open (run 38: flow of 013dd80, sign-off command on a clone of d58e02e) | `make signoff`, runs 31 and 38 |
| Checks of the sign-off command | pass | lock, placement, size, structure, grid, design, equiv, bench (20 of 20), coverage (100% of lines and branches), mutants (100%), gatesim (24 of 24), electrical, parasitics, corners, slack, crossings, lvs (traced; the kit has no deck), macros, power, drc (0 violations beyond the rules that stock blocks break, on the sampled windows), ir, routing (0 router violations), rtl, exceptions, clocks, constrained, sdc, goals | `make signoff`, run 31, a944503 |
| Setup and hold, routed, extracted | met at SS, TT and FF in func, shift and capture | met in every mode and corner: worst setup +5.51 ps (func SS; shift and capture +331.7 ps), worst hold +0.83 ps (func FF; shift and capture +1.28 ps); 80,291 endpoints timed (1.0.1: +3.35 and +0.50 ps) | `make signoff`, run 31, a944503 |
| Static IR drop, functional peak | 2.4% per rail in the workload's peak window (the specification's 3% at 1.25 times that peak) | 1.15% on VDD, 1.29% on VSS (9.06 mV) at sign-off, 71.46 mW in the peak window 2379.3 to 2605.6 ns (it counts the SRAMs' Liberty power and their stated powers, integration notes, Power); own check at 1.25 times the mode's peak: func 1.08% / 1.15% at 47.5 mW, shift 0.43% / 0.38%, capture 0.43% / 0.38% (SRAM powers as stated, typical-only models: estimates) | `make signoff`, run 31, a944503 |
| Slew, port buffers | 0.32 ns at SS; a buffer at every port | electrical check passes after 17 port buffers, slew repair at global route and 3 SLVT drivers in the ECO | `make signoff`, run 31, a944503 |
| Routed utilization and SLVT share | 55.5 to 56% of the core (1.2); at most 35% SLVT cells | main: 55.60% (standard cells 8,690.1 um2 with taps), SLVT 11.93% (6,298 of 52,784 cells); release 1.1: 54.04%, SLVT 13.00% | `make targets` on run 38's final database; run 31, a944503 |
| Scan shift and reset | every chain shifts; no control output unknown after reset | 16 chains, 931 shift cycles on the routed netlist; 24 control outputs known after reset on the RTL and on the routed netlist | `make scan-shift`, `make reset-x`, run 31, a944503 |
| Hold cells at global route | at most 2,150, half of 1.0.1's 4,309 | 389 (register 134, scan input 42, SRAM input 213; 22.6 um2), for 378 endpoints under the 10 ps margin in the first round (1.0.1: 3,637); 128 s | run 31, a944503; 1.0.1: run 28 |
| Hold cells in all | as few as the causes allow | 5,957: 5,568 after the tree (register 1,865, scan input 118, SRAM 3,585; 374.1 um2) and 389 at global route, against 13,865 in 1.0.1 (9,556 + 4,309; register 2,249, scan input 6,668, SRAM 4,948; 1,024.1 um2) | run 31, a944503; run 29 for 1.0.1 |
| Standard-cell area (sign-off's `cell_area_um2`) | below 1.0.1's 9,239.96 um2 | 8,614.55 um2 (-6.8%) | `make signoff`, run 31, a944503 |
| Standard-cell power, functional peak window | below 1.0.1's 23.62 mW | 22.86 mW: clock 8.29, sequential 8.21, combinational 6.36 (1.0.1: 8.28, 8.22, 7.12) | `make signoff`, run 31, a944503 |
| Global route | no overflow | 0 (594,292 um; 1.0.1: 566,410 um, the chains' order adds scan wire) | run 31, a944503 |
| Detailed route | no violation | 0 router violations after five iterations (18,719, 1,946, 1,221, 61, 0; 1.0.1: seven, from 17,563); route stage 4,853 s (1.0.1: 7,067 s), detailed route 1 h 15 min on twelve threads, 31.6 GB at its peak; the ECO changes no wire | run 31, a944503 |
| ECO timing against sign-off | worst setup and hold of each mode and corner within 1 ps of sign-off's | all 18 figures equal to 0.001 ps (`5_3_eco_timing.txt` against sign-off's figures) | run 31, a944503 |
| Hot band above the density buffer | local utilization and the router's first iterations, before and after | 20 um squares at y 41 to 61 um, global route (`make util-map`): x 41 to 141 at 68.4, 74.9, 71.1, 76.5 and 68.3% in 1.0.1, 60.9, 67.7, 64.6, 67.4 and 60.0% in 1.1 (mean of the free area 39.1% and 36.5%); squares at 65% or more 9 and 3; first iterations 18,719 and 1,946 violations (1.0.1: 17,563 and 2,045); route stage 4,853 s (1.0.1: 7,067 s) | run 31, a944503; maps `runs/r28_util_grt.png`, `runs/r31_util_grt.png` |
| 1.2 candidate against 1.1 (run 35 against run 31) | figures worse than 1.1's have their cause stated | cell area 8,624.67 against 8,614.55 um2 (+10.1, the 19 scan-link cells and 915 hold cells at global route, 786 of them at SRAM inputs; on the trial build's identical global route, `flow/hold_cell_targets.py` traces 701 of the 915 to the write data of the eight tile banks, 85 to 138 a bank, and why the banks' write data needs more than in 1.1 was not traced); sign-off's power 71.74 against 71.46 mW (not split by part in this run); hold cells 5,640 + 915 against 5,568 + 389 (register 2,602 / 1,999, scan input 156 / 160, SRAM 3,797 / 3,798); global-route wire 582,408 against 594,292 um, sign-off's 476,322 against 486,157 um; router 7 iterations (19,395 to 0) against 5 (18,719 to 0), route stage 6,602 against 4,853 s, cause not traced (markers not mapped); run 36 routed the same block to the same markers in 11,117 s, so the stage's time also varies from machine to machine | runs 35 and 31 |

Runs are recorded in `runs/`, one record for each run that decided something;
`runs/index.rst` holds their table.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/models/` holds the behavioural model of the result-store macro |
| `tb/` | Top-level testbench and its generated vectors |
| `model/` | Python reference model, vector generator, and the Murphi models of the ordering window |
| `constraints/` | SDC for the func, shift and capture modes, and the flow's SDC |
| `flow/` | Floorplan, power grid, scan, placement, check and picture scripts, driven by make through OpenROAD-flow-scripts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, floorplan, [integration notes](doc/integration.rst) with their generated pin table, verification plan and design review |
| `runs/` | Table of runs and their records |
| `tests/cases/` | Bad inputs that the project's own checks must reject |

## Tools

The project needs Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Python 3 with pytest, rumur (Debian package) for `make model`, and the
installed sign-off command `signoff`, which judges the design. The project
writes no check of its own where `signoff` has one.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the model's tests, the vector check, `signoff` lock, design, bench, coverage and mutants, the flow through detailed placement with the chains stitched, the placement check in func, shift and capture (no unconstrained endpoint or port, no constraint that matches nothing, fixed macros inside the core, every supply pin connected, a connected power grid), the floorplan check (outline, utilization, keep-outs, channels, pin sides, macro orientation, routing layers, scan flops, the sixteen chains and the group counts), both checks on planted faults, and `signoff run --early` on the placed database |
| `make model` | The ordering-window model check (outside CI, about three minutes) |
| `make vectors` | Regenerates the testbench vectors from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The flow stages, each run again only when the content of its inputs changes. `cts` builds the trees, balances the core-clock groups, gives each SRAM the clock tap with most hold that keeps 50 ps of setup at its inputs, orders the scan chains by the tree (`flow/scan_order.tcl`), repairs setup and repairs hold with delay cells (`flow/hold_fix.tcl`, 10 ps margin, six rounds); `route` is global routing, then port buffers, slew repair at 0.32 ns, hold repair on global-route parasitics at SS and FF and threshold swaps on failing setup paths (`flow/grt_post.tcl`; an incremental route that ends with overflow is followed by a whole global route), then the detailed router on twelve threads (at most 21 iterations); `eco` times the routed block on its extracted wires in each mode at each corner as sign-off does (`flow/eco_timing.tcl`, nine sessions side by side), swaps cells on setup paths under a 1 ps margin and drivers of pins over 0.30 ns to SLVT (no wire changes) round by round, then, only with `ECO_WIRE_PASSES` above its default of 0, mends what the swaps leave in a wire pass (delay cells at endpoints under 4 ps of hold in any mode at any corner, the loads of a net over 0.30 ns whose driver is already SLVT split over new buffers, a larger clock driver for register clock pins over 58 ps at TT, setup by sizing), legalised around locked cells and routed incrementally by the router in a session of its own (`flow/eco_route.tcl`), and times, swaps and fills again in a second pass on the routed result; it writes its last timing to `5_3_eco_timing.txt`, and its database is the one that `final` reads |
| `make place-report` | Placed timing, cell mix, global route and the demand across the result-store channel mouth |
| `make tree-report` | Failing setup and hold endpoints by kind (SRAM pin, flop, scan input, clock gate) on the clock tree as built, before any repair |
| `make signoff` | Rebuilds everything to GDS, runs `signoff run signoff/vrs_slice.toml` (every mode and corner; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`) and the project's own checks: scan shift simulation, four-state reset simulation, static IR per mode, routed utilization and SLVT share. Run 31, from an empty build folder with `SIGNOFF_ARGS="--record -j 12"`, took 2 h 11 min on fifteen cores (the route stage 4,853 s, the ECO, final and GDS stages 399 s, then the sign-off command and the own checks) |
| `make views`, `make views-test` | The hand-off views of the final database in `build/flow/views`: GDS, LEF abstract, func Liberty models at SS, TT and FF (written without the inputs' driving cell, one corner a session, and compared arc by arc with the block's own timing by `make views-model-check`), netlists with and without physical cells, SPEF and the SDC of each mode, each read back in OpenROAD (floorplan document, Hand-off views). The test expects the read-back to reject three planted faults. About 15 minutes with `-j3` on a built checkpoint |
| `make reports` | Hold per mode (func, shift, capture) and corner by endpoint class, each mode's SDC read as written; the same report with the release 1.0 shift SDC (`tests/cases/shift_1_0.sdc`), which must fail on the scan and SRAM inputs that it leaves untimed (`make reports-hold-sdc-test`); static IR per mode with drop maps; and the scan chain description (`make scan-description`, the file that the scan shift simulation reads) |
| `make ir`, `make targets` | The project's own static IR check per mode at 1.25 times the peak; and the targets: routed utilization from 55.5% to 56%, the die exactly 3:2 with its core on the site and row grids, no smaller legal outline in that band, and the SLVT share; `-test` targets show each failing on planted faults (for the targets: release 1.1's outline, a die one site off 3:2, cells up to 56.5% and all-SLVT cells) |
| `make pin-table` | The generated pin table of the integration notes, from the placed or final database |
| `make hold-causes` | Every hold check of the flow's SDC at FF (and SS on the tree) on the tree before and after its hold repair, the global route before and after its repair and the final database, each in a session of its own: endpoints under 0, 5 and 10 ps by class, the scan links by leaf net and skew, each SRAM's clock against its launching registers and its inputs' setup, the register paths' clock gates, and each endpoint's slack change from one database to the next (`CAUSES_RESULTS` names another build's results); `hold-causes-test` shows it refusing an unreadable line |
| `make congestion-map` | Routing demand of a global route over the adjusted tracks in 10 um squares, by direction, with a picture (`flow/congestion_map.tcl` routes the database again and writes its segments; `CONGESTION_DB` names another database); `congestion-map-test` shows it refusing an unreadable segment line |
| `make grt` | The global route with its repairs alone, after the tree, to judge a floorplan before any detailed route (it sets no stamp) |
| `make util-map` | Local standard-cell utilization in 20 um squares of the free area, with a picture, on the global route's database (`UTIL_DB` names another) |
| `make drc-map DRC_ITER=N` | Where the detailed router's markers lie after iteration N: counts by layer, type, 20 um square and distance to the macros, with a picture |
| `make scan-shift`, `make reset-x` | The project's own scan shift simulation on the routed netlist (it also asserts that `scan_en` holds a whole group period before any group clock edge, which the shift SDC's two-period paths from `scan_en` rest on) and four-state reset simulation, each with a test on planted faults (`-test` targets) |

## Continuous integration

`.ci/run` installs pytest and runs `make -j 8 --output-sync=target ci`, so the
bench runs beside the flow and the checks on the placed database run side by
side. Each target's output is printed whole when it ends, and any failing
target fails the run. The flow goes on through detailed placement, because
the power-grid connectivity and keep-out checks need every cell on a row.

Serial `make ci` took 49 minutes on eight threads (at b8186a7). At 88ec2a5 it
took 1,572 s on a clean clone with an empty home folder and an empty build
folder, pinned to three cores, where the flow's eight threads and the bench's
six jobs share them. Synthesis, floorplan and placement on eight threads of
their own are taken from run 25's logs.

| target | three cores, 88ec2a5 (s) | run 25, eight threads (s) |
|---|---|---|
| lint, model-test, vectors-check | 2, 1, 3 | |
| bench-check (`-j 6`, beside synthesis) | 357 | |
| synth-netlist, synth | 349, 13 | 64, 10 |
| floorplan | 62 | 44 |
| global-place | 494 | 259 |
| place (resizing, detailed placement) | 71 | 45 |
| ci-floorplan, check-floorplan-test | 15, 9 | |
| ci-place-capture, -shift, -func | 241, 317, 410 | |
| check-place-test | 472 | |
| ci-early (`signoff run --early`) | 579 | |
| whole run | 1,572 | |

On the whole machine the critical path is the flow to detailed placement
(422 s in run 25) followed by `signoff run --early` and the func placement
check. The landing of 97c3888 ran `.ci/run` on a clean clone in 829 s (13.8
minutes), inside the 20 minutes aimed at. On clean clones with an empty home
folder, 30aea52 passed in 765 s (beside the first minutes of run 28) and
36c3253 in 798 s. For release 1.1, a clean clone of 8187924 (the release commit a944503 with the causes and utilization records) passed in 1,031 s on three pinned cores beside run 31's detailed route; CI now also runs `hold-causes-test`. For the release 1.2 candidate, a clean clone of d6c1fa0 with an empty home folder passed in 1,255 s on three pinned cores beside run 35's synthesis, placement and tree; CI now also runs `congestion-map-test`. A clean clone of 82eb7c6 (the ECO's wire pass) with an empty home folder passed in 1,805 s on three pinned cores beside run 36's synthesis, placement and tree. A clean clone of 6da56a5 (the test modes' port budgets in the flow's SDC) with an empty home folder passed in 2,195 s on three pinned cores beside a trial of the global route and run 37's first start; the later commits change only files that CI does not run (the global route's and the ECO's scripts and their configuration sections), records and documents.
