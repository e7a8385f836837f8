# Graciosa-VRS

Graciosa-VRS (`vrs_slice`) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it fetches the bin's fragment-density map over AXI4,
turns the rasterizer's 4x4 coverage stamps into coarse quads at the rate that
the map and the draw state choose (1x1 to 4x4), sends them to the shader
cluster, takes the shaded quads back in any order, and writes their fragments
into an eight-bank tile memory in API order for overlapping pixels. At bin end
the tile memory streams out to the resolve unit. The block is one flat level in
ASAP7 at 1.1 GHz, with eleven SRAM macros, on a die of 223.56 x 149.04 um.

![The released block: the eleven macros by function, standard cells in 2 um tiles coloured by unit](runs/r26_layout_units.png)

The picture is the released block, drawn from its final DEF by `make
layout-picture`: run 28's picture is byte-identical to run 26's, which is the
file shown.

## Status

Release 1.0.1 is signed off: the design and flow of commit 30aea52, built
and judged by run 28. Run 28 is one uninterrupted `make signoff
SIGNOFF_ARGS="--record -j 12"` on a clean clone of 30aea52 with an empty
build folder under `/var/cache`, through to the verdict without moving the
checkout: SIGNOFF PASS for vrs_slice in func, shift and capture at SS, TT and
FF (28 checks pass, 6 not applicable: frozen, antenna, rebuilt, levels,
faults, record), and the project's own checks pass on the same routed
database: scan shift on all sixteen chains, the four-state
reset simulation on the RTL and the routed netlist, static IR per mode at 1.25
times the peak, and routed utilization with the SLVT share. On the same build
`signoff run signoff/vrs_slice.toml --release` gave SIGNOFF PASS (29 checks,
the 24 recorded figures compared with `runs/signoff.csv`), and `make views` and
`make reports` were run on it. The record is in `runs/` (Run 28, the release
run of 1.0.1); the commits after 30aea52 add only documents and records.

What changed since release 1.0 (0445818, run 26):

- The shift constraints hold `scan_en` at 1 on the 12,565 scan flops' SE
  pins instead of on the port. OpenSTA disables a clock gate's CLK to GCLK
  arcs once its SE pin is a constant 1 (run 27 shows it on one gated flop),
  so with the 1.0 shift SDC a stock OpenSTA session, and a top level reading
  the hand-off SDC, left the registers behind the 86 clock gates untimed in
  shift (8,985 scan inputs, 526 SRAM inputs). Sign-off's own timing reads a
  Liberty copy without the clock gate's arc condition and had timed them, so
  the 1.0 figures stand. In shift, `scan_en` is now an input with the test
  modes' 2 ns budget and two group periods to the clock gates' SE pins, which
  the scan shift bench asserts.
- The ECO times its database in each mode at each corner in a session of its
  own, as sign-off does; its 18 worst setup and hold figures equal sign-off's
  on the release's routed database (func SS setup +3.35 ps, func FF hold
  +0.50 ps, shift and capture +328.2 and +0.93 ps), and its threshold-swap
  margin is 1 ps instead of 15. Its own earlier session had read the SDC before the
  parasitics and loaded both corners at once (run 27).
- The hold report reads each mode's SDC as written and fails on the 1.0
  shift SDC; the scan description and the placement check read the shift
  SDC as written too.

What the flow does, in short: port buffers, slew repair at 0.32 ns, hold
repair at SS and FF (4,309 delay cells, 314 um2) and 180 threshold swaps run
after global route, so that the detailed router routes them once; the router
converges to zero violations in seven of its 21 allowed iterations; on the
routed, extracted block the ECO changes no wire: it swaps cells to SLVT on
paths within 1 ps of failing setup and on drivers of pins over 0.30 ns (19
cells in run 28), and fills.

Open items: none of the sign-off command's. The pending list holds only the
deviation below.

Known deviation: with the window's ready bit, a chain of overlapping 1x1-rate
quads is picked every other cycle (16 quads in 31 cycles, bench figure
`overlap_chain_cycles`), short of the one coarse quad per cycle that the
requirements state. Three designs were tried (design review, case 16); the
third reached 16 cycles but failed setup after the tree and the bench's tag
check, so the frozen RTL stays and the deviation is for the customer to
accept.

`vrs_slice` is one flat level, so flat timing across a hierarchy does not
apply.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Worst setup slack at SS, placed (5% OCV, 27 ps uncertainty, scan flops, chains and clock gates in) | no worse than -45 ps | +30.5 ps (placement parasitics, ideal clocks) | run 18, b30ec4b |
| Window depth | multiple of 8 from 32 to 64, nearest 50,000 cells | 56 (47,915 synthesized cells) | run 1, 18f46d5 |
| Outline | 3:2 at 56% routed utilization | die 223.56 x 149.04 um (33,319 um2), fixed at RTL freeze and built | run 28, 30aea52 |
| Placed utilization | 50 to 56% (floorplan check) | 51.3% (cells 7,816 um2, macros 9,081 um2, core 32,918 um2) | run 26, 97c3888 |
| Scan groups | flop counts within 10% of each other | 3,173 / 3,212 / 3,041 / 3,139 scan flops in groups 0 to 3, 5.6% apart (floorplan check on the placed database; group 0 includes the AXI-domain flops) | run 26, 97c3888 |
| Scan chains | 16, four a group, none leaving its group | 16 chains of 760 to 803 flops (floorplan check), described in the final scan chain description | run 26 |
| `drain_cycles` | at most 272 | 265 | bench, cc007ba |
| `quad_cycles` | at most 528 | 512 | bench, cc007ba |
| Pick rate of overlapping quads | one coarse quad per cycle in each direction | 16 overlapping 1x1 quads picked in 31 cycles (`overlap_chain_cycles`); a deviation, open after three designs | bench, cc007ba; run 25 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS for vrs_slice: 28 checks pass, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record), in one uninterrupted run from an empty build folder | `make signoff`, run 28, 30aea52 |
| Checks of the sign-off command | pass | lock, placement, size, structure, grid, design, equiv, bench (20 of 20), coverage (100% of lines and branches), mutants (100%), gatesim (24 of 24), electrical, parasitics, corners, slack (54 of 54), crossings, lvs (traced; the kit has no deck), macros, power, drc (0 violations beyond the 16 rules that stock blocks break, on 69 of 345 windows), ir, routing (0 router violations), rtl, exceptions, clocks, constrained, sdc, goals | `make signoff`, run 28, 30aea52 |
| Setup and hold, routed, extracted | met at SS, TT and FF in func, shift and capture | met in every mode and corner: worst setup +3.35 ps (func SS; shift and capture +328.2 ps), worst hold +0.50 ps (func FF; shift and capture +0.93 ps); 80,291 endpoints timed, every register behind the clock gates in shift | `make signoff`, run 28, 30aea52 |
| Static IR drop, functional peak | 2.4% per rail in the workload's peak window (the specification's 3% at 1.25 times that peak) | 1.16% on VDD, 1.30% on VSS (9.08 mV) at sign-off, 72.2 mW in the peak window 2379.3 to 2605.6 ns (it counts the SRAMs' Liberty power and their stated powers, integration notes, Power); own check at 1.25 times the mode's peak: func 1.10% / 1.19% at 48.4 mW, shift 0.42% / 0.37%, capture 0.42% / 0.38% (SRAM powers as stated, typical-only models: estimates) | `make signoff`, run 28, 30aea52 |
| Slew, port buffers | 0.32 ns at SS; a buffer at every port | electrical check passes (19 of 19 items; worst 0.297 ns) after 20 port buffers, slew repair at global route and 2 SLVT drivers in the ECO | `make signoff`, run 28, 30aea52 |
| Routed utilization and SLVT share | 56% of the core; at most 35% SLVT cells | 55.94% (standard cells 9,332 um2 with taps, the 4,309 hold cells included); SLVT 11.04% (6,716 of 60,807 cells) | `make targets`, run 28, 30aea52 |
| Scan shift and reset | every chain shifts; no control output unknown after reset | 16 chains, 931 shift cycles on the routed netlist; 24 control outputs known after reset on the RTL and on the routed netlist | `make scan-shift`, `make reset-x`, run 28, 30aea52 |
| Hold at global route | repaired before the detailed router | 1,077 endpoints failing at FF (-23.9 ps) before repair, none after four rounds with 4,309 cells (register 310, scan input 2,714, SRAM input 1,285; 314 um2), 57 of them still under the 10 ps margin | run 26, 97c3888; run 28's global route log is the same |
| Global route | no overflow | 0 (566,410 um) | run 28, 30aea52 |
| Detailed route | no violation | 0 router violations after seven iterations (17,563, 2,045, 1,097, 13, 3, 3, 0, as in run 26; 5,358 s on twelve threads, 31.8 GB at its peak); the ECO changes no wire | run 28, 30aea52 |
| ECO timing against sign-off | worst setup and hold of each mode and corner within 1 ps of sign-off's | all 18 figures equal to 0.001 ps (`5_3_eco_timing.txt` against sign-off's figures) | run 28, 30aea52 |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The flow stages, each run again only when the content of its inputs changes. `cts` builds the trees, balances the core-clock groups, repairs setup and repairs hold with delay cells (`flow/hold_fix.tcl`); `route` is global routing, then port buffers, slew repair at 0.32 ns, hold repair on global-route parasitics at SS and FF and threshold swaps on failing setup paths (`flow/grt_post.tcl`), then the detailed router on twelve threads (at most 21 iterations); `eco` times the routed block on its extracted wires in each mode at each corner as sign-off does (`flow/eco_timing.tcl`, nine sessions side by side), swaps cells on setup paths under a 1 ps margin and drivers of pins over 0.30 ns to SLVT (no wire changes) round by round, writes its last timing to `5_3_eco_timing.txt` and fills; its hold rounds, which would route changed nets again, are off; its database is the one that `final` reads |
| `make place-report` | Placed timing, cell mix, global route and the demand across the result-store channel mouth |
| `make tree-report` | Failing setup and hold endpoints by kind (SRAM pin, flop, scan input, clock gate) on the clock tree as built, before any repair |
| `make signoff` | Rebuilds everything to GDS, runs `signoff run signoff/vrs_slice.toml` (every mode and corner; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`) and the project's own checks: scan shift simulation, four-state reset simulation, static IR per mode, routed utilization and SLVT share. Run 28, from an empty build folder with `SIGNOFF_ARGS="--record -j 12"`, took 2 h 56 min on fifteen cores (the route stage 7,067 s, the ECO, final and GDS stages 482 s, the sign-off command about 1,070 s, the own checks 14 minutes) |
| `make views`, `make views-test` | The hand-off views of the final database in `build/flow/views`: GDS, LEF abstract, func Liberty models at SS, TT and FF, netlists with and without physical cells, SPEF and the SDC of each mode, each read back in OpenROAD (floorplan document, Hand-off views). The test expects the read-back to reject three planted faults. About 15 minutes with `-j3` on a built checkpoint |
| `make reports` | Hold per mode (func, shift, capture) and corner by endpoint class, each mode's SDC read as written; the same report with the release 1.0 shift SDC (`tests/cases/shift_1_0.sdc`), which must fail on the scan and SRAM inputs that it leaves untimed (`make reports-hold-sdc-test`); static IR per mode with drop maps; and the scan chain description (`make scan-description`, the file that the scan shift simulation reads) |
| `make ir`, `make targets` | The project's own static IR check per mode at 1.25 times the peak, and routed utilization with the SLVT share; `-test` targets show each failing on planted faults |
| `make pin-table` | The generated pin table of the integration notes, from the placed or final database |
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
36c3253 in 798 s.
