# Graciosa-VRS

Graciosa-VRS (`vrs_slice`) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it fetches the bin's fragment-density map over AXI4,
turns the rasterizer's 4x4 coverage stamps into coarse quads at the rate that
the map and the draw state choose (1x1 to 4x4), sends them to the shader
cluster, takes the shaded quads back in any order, and writes their fragments
into an eight-bank tile memory in API order for overlapping pixels. At bin end
the tile memory streams out to the resolve unit. The block is one flat level in
ASAP7 at 1.1 GHz, with eleven SRAM macros.

![Clock-tree database of run 12: macros grey, bank channels hatched, flops blue, logic green, clock gates and clock buffers red, pins yellow](runs/r12_clock_tree.png)

The block is not signed off. The first complete pass (run 12, `make
signoff` from a clean clone) built the clock trees, balanced the four
core-clock groups and reached detailed routing, which was stopped in its
second iteration with 21,915 violations, mostly on M2 and M3, before GDS and
the sign-off command's layout and timing checks. On the clock-tree database
the sign-off command's logic checks pass: size, structure, equivalence with
the synthesised netlist (functional mode), equivalence with the RTL (56 of
39,295 compare points by 20,000 random cycles, the rest by proof), crossings
and the gate-level bench. Setup after the tree misses by 130 ps at the pick register's clock
gate and 97 ps on the window's row registers (an RTL change is called for),
and hold is not repaired yet (the repair after the tree stalls; the ECO stage
is to take it over). Run 13, with the global route moved up from M2 and M3
(`flow/grt_pre.tcl`), had about 30% fewer detailed-route violations at each
point of the first iteration, and was stopped at 90% of that iteration. Every open
item stands in `signoff/pending`.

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
| Scan chains | 16, four a group, none leaving its group | 16 chains of 760 to 794 flops; shift simulation passes on the placed netlist | run 4, 9d520ba |
| `drain_cycles` | at most 272 | 265 | bench, b62de6c |
| `quad_cycles` | at most 528 | 512 | bench, b62de6c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, b62de6c |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches (`signoff --only coverage`, in CI) | b62de6c |
| Gate-level bench | every run from three random starts and all ones | 24 of 24 on the synthesized netlist and the clock-tree netlist of run 12 | `signoff --only gatesim -D final=4_cts`, 4373884 |
| Structure and crossings | no unlisted constant, unread input or crossing | pass on the clock-tree netlist of run 12 | `signoff --only structure,crossings -D final=4_cts`, 4373884 |
| Setup after the clock tree | met at SS | -130.5 ps at the pick register's clock-gate enable, -97.2 ps on window row registers, -88.9 ps at a tile-memory bank's chip enable; 798 failing endpoints, TNS -17.1 ns (placement parasitics, before any repair) | run 12, 4373884 |
| Core-clock group skew | | group means 397.9 / 390.9 / 407.6 / 389.3 ps at SS, balanced by the flow to within 16 ps (was 48 ps in run 9) | run 12, 4373884 |
| Hold after the clock tree | met at SS and FF in every mode | not repaired: worst -41.8 ps at FF and -71.4 ps at SS, 2,000 endpoints at FF (the repair after the tree stalls, runs 9 to 12; ECO stage written, not yet run) | run 12, 4373884 |
| Logic checks on the clock-tree database | pass | size, structure, equiv, rtl, crossings, gatesim pass (`signoff --only ... -D final=4_cts`) | run 12, 4373884 |
| Global route | no overflow | 0 on every layer, 21.3% of resources, 563,720 um | run 12, 4373884 |
| Detailed route, GDS, IR on the routed block, DRC, LVS, timing at SS/TT/FF | the specification's | not reached: detailed route stopped in its second iteration with 21,915 violations | run 12, 4373884 |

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
