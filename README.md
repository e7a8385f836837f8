# Graciosa-VRS

Graciosa-VRS (`vrs_slice`) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it fetches the bin's fragment-density map over AXI4,
turns the rasterizer's 4x4 coverage stamps into coarse quads at the rate that
the map and the draw state choose (1x1 to 4x4), sends them to the shader
cluster, takes the shaded quads back in any order, and writes their fragments
into an eight-bank tile memory in API order for overlapping pixels. At bin end
the tile memory streams out to the resolve unit. The block is one flat level in
ASAP7 at 1.1 GHz, with eleven SRAM macros.

![Clock-tree database of run 14 with its hold repair: macros grey, bank channels hatched, flops blue, logic and hold cells green, clock gates and clock buffers red, pins yellow](runs/r14_clock_tree.png)

The block is not signed off, and no routed database exists yet. Run 14 built
the clock trees, balanced the four core-clock groups and repaired hold after
the tree with delay cells (`flow/hold_fix.tcl`: 11,298 cells; on placement
parasitics 9 endpoints remain at FF, worst -1.5 ps, none at SS, at no setup
cost), and its detailed route was stopped in its fourth iteration with 1,301
violations after the third: the first three iterations took 34, 54 and 45
minutes on twelve threads, too slow to end within a working session. GDS,
the sign-off command's layout, timing, power, IR, DRC and LVS checks, and the
project's own checks on the routed netlist have not run. On the clock-tree
database the sign-off command's logic checks pass (size, structure,
equivalence with the synthesised netlist in functional mode, equivalence with
the RTL with 56 of 39,295 compare points by random cycles and the rest by
proof, crossings, the gate-level bench), as do its placement, grid and macro
checks and the project's scan shift simulation of all sixteen chains. Setup
after the tree misses by 130.5 ps at the pick register's clock gate, and by
97 ps on the window's row registers in run 12's report of the same tree; an
RTL change is called for. Every open
item stands in `signoff/pending`.

A suspected cause of the router's trouble, not yet confirmed by the
router's marker locations, is the packing after the tree: 45% of the cell
area of run 14's clock-tree database lies in 5 um bins over 60% density (3.1%
on its placed database), as the clock buffers and hold cells went in beside
their loads. Run 15 tried a lower placement density with padding: after the tree
16.4% of the cell area lay over 60%, but setup lost 17 ns of total negative
slack at placement and 41 ns after the tree, so that setting was not taken.

`vrs_slice` is one flat level, so flat timing across a hierarchy does not
apply.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Worst setup slack at SS, placed (5% OCV, 27 ps uncertainty, scan flops, chains and clock gates in) | no worse than -45 ps | +16.2 ps | run 4, 9d520ba |
| Window depth | multiple of 8 from 32 to 64, nearest 50,000 cells | 56 (47,915 synthesized cells) | run 1, 18f46d5 |
| Outline | 3:2 at 56% routed utilization | 221.13 x 147.42 um (estimate from synthesis) | run 3, a1056fc |
| Placed utilization | 50 to 56% (floorplan check) | 52.8% | run 4, 9d520ba |
| Global-route overflow after placement | none | 0 (545 of 777 M3 tracks used at the result-store channel mouth) | run 4, 9d520ba |
| Scan groups | flop counts within 10% of each other | 3,173 / 3,156 / 3,041 / 3,139 (4.3%) | run 4, 9d520ba |
| Scan chains | 16, four a group, none leaving its group | 16 chains of 760 to 794 flops; shift simulation passes on the clock-tree netlist with the hold cells | run 14, 5a9d357 |
| `drain_cycles` | at most 272 | 265 | bench, b62de6c |
| `quad_cycles` | at most 528 | 512 | bench, b62de6c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, b62de6c |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches (`signoff --only coverage`, in CI) | b62de6c |
| Gate-level bench | every run from three random starts and all ones | 24 of 24 on the synthesized netlist and on run 14's clock-tree netlist with the hold cells | `signoff --only gatesim -D final=4_cts`, 5a9d357 |
| Structure and crossings | no unlisted constant, unread input or crossing | pass on run 14's clock-tree netlist | `signoff --only structure,crossings -D final=4_cts`, 5a9d357 |
| Setup after the clock tree and hold repair | met at SS | -130.5 ps at the pick register's clock-gate enable; 804 failing endpoints, TNS -17.05 ns (placement parasitics); run 12's tree report on the same tree before the hold repair: -97.2 ps on window row registers | run 14, 5a9d357 |
| Core-clock group skew | | group means 398.5 / 414.2 / 408.8 / 413.5 ps at SS, within 16 ps (48 ps in run 9) | run 14, 5a9d357 |
| Hold after the clock tree | met at SS and FF in every mode | repaired by 11,298 delay cells: 9 endpoints at FF, worst -1.5 ps, none at SS (placement parasitics, flow SDC); routed hold not reached | run 14, 5a9d357 |
| Logic checks on the clock-tree database | pass | size, structure, equiv, rtl, crossings, gatesim pass; placement, grid and macros pass | run 14, 5a9d357 |
| Utilization and SLVT share | 56% of the core; at most 35% SLVT cells | 57.64% with the hold cells (the 3:2 outline at 56% would be 224.37 x 149.58 um); SLVT 5.10% (`make targets` on the clock-tree database) | run 14, 5a9d357 |
| Global route | no overflow | 0 on every layer, 25.2% of resources, 607,594 um | run 14, 5a9d357 |
| Detailed route, GDS, IR on the routed block, DRC, LVS, timing at SS/TT/FF | the specification's | not reached: detailed route stopped in its fourth iteration with 1,301 violations after the third | run 14, 5a9d357 |

Runs are recorded in `runs/`, one record for each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/models/` holds the behavioural model of the result-store macro |
| `tb/` | Top-level testbench and its generated vectors |
| `model/` | Python reference model, vector generator, and the Murphi models of the ordering window |
| `constraints/` | SDC for the func, shift and capture modes, and the flow's SDC |
| `flow/` | Floorplan, power grid, scan, placement, check and picture scripts, driven by make through OpenROAD-flow-scripts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, floorplan, verification plan and design review |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The flow stages, each run again only when the content of its inputs changes. `cts` builds the trees, balances the core-clock groups and repairs hold with delay cells (`flow/hold_fix.tcl`); `route` is global and detailed routing on twelve threads; `eco` repairs the hold that routing leaves on extracted parasitics, routes the changed nets again and fills, and its database is the one that `final` reads |
| `make place-report` | Placed timing, cell mix, global route and the demand across the result-store channel mouth |
| `make tree-report` | Failing setup and hold endpoints by kind (SRAM pin, flop, scan input, clock gate) on the clock tree as built, before any repair |
| `make signoff` | Rebuilds everything to GDS, runs `signoff run signoff/vrs_slice.toml` (every mode and corner; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`) and the project's own checks: scan shift simulation, four-state reset simulation, static IR per mode, routed utilization and SLVT share |
| `make scan-shift`, `make reset-x` | The project's own scan shift simulation on the routed netlist and four-state reset simulation, each with a test on a planted fault (`-test` targets) |

`.ci/run` installs pytest and calls `make ci`. On eight threads it took 44
minutes on a clean clone with an empty home folder, most of it synthesis and
timing-driven global placement.
