# Graciosa-VRS

Graciosa-VRS (`vrs_slice`) is the variable-rate shading slice of a tiled GPU.
For each 64x32-pixel bin it fetches the bin's fragment-density map over AXI4,
turns the rasterizer's 4x4 coverage stamps into coarse quads at the rate that
the map and the draw state choose (1x1 to 4x4), sends them to the shader
cluster, takes the shaded quads back in any order, and writes their fragments
into an eight-bank tile memory in API order for overlapping pixels. At bin end
the tile memory streams out to the resolve unit. The block is one flat level in
ASAP7 at 1.1 GHz, with eleven SRAM macros.

![Routed layout of run 16, metal 3 to metal 7 of its GDS, with the macros' outlines](runs/r16_layout.png)

The block is not signed off. Run 16 was the first full pass: the detailed
router ended its four iterations with 12 violations, the ECO stage filled and
extracted the routed block, the GDS was written, and `make signoff` ran from a
fresh clone on the same build folder. The sign-off command ran every check,
but neither of its two runs gave a verdict, because the audits behind its sdc,
constrained and exceptions checks ran for over an hour in the shift and
capture modes on the routed block and were stopped with the working session.
The misses that the runs list are setup at SS (-236.3 ps in func, 3,154
endpoints), hold at SS, TT and FF in every mode (worst -43.5 ps in shift and
capture at SS, 640 endpoints at FF in func), static IR drop (3.44% on VDD and
3.12% on VSS against 2.4%), slew on 18 pins, 19 scan ports without a buffer,
the router's 12 violations and one short from VSS to a window clock net. The
first run also found the router's patches missing from the GDS, since the ECO
stage extracted before it wrote its database; with that fixed (b1c3242) the
second run found only the router's own violations in the routing check and
one marker in DRC. Every miss stands in `signoff/pending` with its figure.

Since run 16 the RTL and the clock-tree stage have changed, and their next
full pass has not been routed. The window's eligibility is registered a cycle
ahead (a ready bit) and its pick register loads by an enable, which took
placed setup from -43.0 ps to +30.5 ps and the clock tree's worst slack on
placement parasitics from -130.5 ps to -23.2 ps (runs 18 to 20). A review of
the ready bit found that a chain of overlapping 1x1-rate quads is now picked
every other cycle (31 cycles for 16 quads, bench figure
`overlap_chain_cycles`), short of the one coarse quad per cycle that the
requirements state: that deviation is open for the customer to accept. Clock
gates now stand at the centre of their registers before the tree is built,
the tree uses BUFx12, and the hold repair puts no delay cell at an SRAM pin
that has a gate before it, which together cut the hold cells from 11,298 to
9,484 and the clock cells from 688 to 437 um2. Placement parasitics read the
routed block of run 16 about 100 ps optimistic on its worst path, so these
figures are not yet routed ones.

RTL freeze is not declared: the RTL changed after the routed pass, and the
routed standard-cell area, utilization and 3:2 outline at 56% are to come
from the next full pass of the changed RTL.

`vrs_slice` is one flat level, so flat timing across a hierarchy does not
apply.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Worst setup slack at SS, placed (5% OCV, 27 ps uncertainty, scan flops, chains and clock gates in) | no worse than -45 ps | +30.5 ps (placement parasitics, ideal clocks) | run 18, b30ec4b |
| Window depth | multiple of 8 from 32 to 64, nearest 50,000 cells | 56 (47,915 synthesized cells) | run 1, 18f46d5 |
| Outline | 3:2 at 56% routed utilization | 221.13 x 147.42 um (estimate from synthesis); not fixed, since RTL freeze is not declared | run 3, a1056fc |
| Placed utilization | 50 to 56% (floorplan check) | 52% | run 18, b30ec4b |
| Scan groups | flop counts within 10% of each other | 2,469 / 3,212 / 3,041 / 3,139 registers on the core-clock groups with the ready bit (the scan group counts of the chain file are in the floorplan check, which passes) | run 20, cc007ba |
| Scan chains | 16, four a group, none leaving its group | 16 chains of 760 to 794 flops; the shift simulation passes on the routed netlist (922 shift cycles) | run 16, 7d97e4a |
| `drain_cycles` | at most 272 | 265 | bench, cc007ba |
| `quad_cycles` | at most 528 | 512 | bench, cc007ba |
| Pick rate of overlapping quads | one coarse quad per cycle in each direction | 16 overlapping 1x1 quads picked in 31 cycles (`overlap_chain_cycles`); a deviation of the ready bit, open | bench, cc007ba |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run`, run 16 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches (in CI) | `signoff run`, run 16; bench-check, cc007ba |
| Logic checks | pass | size, structure, equiv, rtl, crossings, gatesim (24 of 24), bench (20 of 20), placement, grid, macros pass on the routed block | `signoff run`, run 16 |
| Setup at SS, routed, extracted | met | -236.3 ps in func, 3,154 of 26,264 endpoints, TNS -159.7 ns | `signoff run`, run 16 |
| Setup after the clock tree | met at SS | -23.2 ps, 61 endpoints, TNS -0.31 ns (placement parasitics, which read run 16 about 100 ps optimistic) | run 20, cc007ba |
| Hold, routed, extracted | met at SS, TT and FF in every mode | misses everywhere: worst -43.5 ps (shift and capture at SS), 640 endpoints at FF in func (-23.1 ps) | `signoff run`, run 16 |
| Hold after the clock tree | met at SS and FF | 9,484 delay cells; 10 endpoints at FF (-8.4 ps), 1 at SS (-8.1 ps) on placement parasitics | run 20, cc007ba |
| Core-clock group skew | | group means 420.7 to 438.6 ps at SS, within 18 ps | run 20, cc007ba |
| Global route | no overflow | 0 on every layer (25.16% of resources, 607,594 um); run 20's tree: 0, 23.35%, 566,292 um | run 16; run 20 |
| Detailed route | no violation | 12 router violations after four iterations (3 h 23 min with the global route, twelve threads); sign-off's routing check finds only those 12 once the ECO stage keeps the router's patches (b1c3242) | run 16 |
| DRC, LVS | no class of error beyond a stock block's | DRC: V4.S.1-2-3, 1 marker on the 69 windows that the deck sampled; LVS (traced, the kit has no deck): 1 short from VSS to a window clock net (b1c3242) | `signoff run`, run 16 |
| Static IR drop, functional peak | 2.4% per rail in the workload's peak window (the specification's 3% at 1.25 times that peak) | 3.44% on VDD, 3.12% on VSS (SRAM powers as stated, typical-only models: an estimate) | `signoff run`, run 16 |
| Slew | 0.32 ns at SS | 18 pins over in each mode, worst 0.452 ns | `signoff run`, run 16 |
| Utilization and SLVT share | 56% of the core; at most 35% SLVT cells | 57.64% routed (standard cells 9,480.1 um2 with taps, RTL before the ready bit; the 3:2 outline at 56% would be 224.37 x 149.58 um); SLVT 5.10% | run 16, 7d97e4a |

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

`.ci/run` installs pytest and calls `make ci`. On eight threads it took 49
minutes (at b8186a7) on a clean clone with an empty home folder, most of it
synthesis and timing-driven global placement.
