flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

# design
export DESIGN_NAME = vrs_slice
export DESIGN_NICKNAME = vrs_slice
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(project_dir)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project_dir)/design.json))
export SDC_FILE = $(project_dir)/constraints/flow.sdc

# libraries
macros = fakeram_256x64 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(flow_dir)/rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
# the outline and its derivation are in the floorplan document: 540 core
# rows, a 3:2 die on the site, row and M1 to M4 track grids
export DIE_AREA = 0 0 220.32 146.88
export CORE_AREA = 0.54 0.54 219.78 146.34
export BANK_CHANNEL = 12
export RESULT_CHANNEL = 28
# 0 puts the density buffer in the south-west corner, mirrored
export DENSITY_BUFFER_X = 0
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan.tcl
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export BUMP_PITCH = 50

# placement
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_chains.tcl
export POST_RESIZE_TCL = $(flow_dir)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/connect.tcl
export IO_PLACER_H = M4 M6
# south edge, in um from the density buffer's east side
export AXI_PIN_SPAN = 60
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_pre.tcl
# Port buffers, slew repair and hold repair for every mode run on the global
# route (flow/grt_post.tcl), so that the detailed router routes their cells
# once. Margins in ps: the hold slack aimed at on global-route parasitics,
# and the setup slack kept for the detailed wires.
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_post.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# the buffer of a scan link taken off a failing launch net: the least input
# capacitance, and its delay serves the link's hold
export SCAN_ISOLATION_CELL = HB1xp67_ASAP7_75t_R
export SCAN_ISOLATION_MARGIN = 50
export MAX_SLEW = 320
# the global route's slew repair aims this many percent under MAX_SLEW
export GRT_SLEW_MARGIN = 15
export GRT_HOLD_ROUNDS = 4
export GRT_HOLD_MARGIN = 10
# the hold margin (ps) of paths from input ports
export GRT_PORT_HOLD_MARGIN = 30
export GRT_SETUP_RESERVE = 15
export GRT_VT_ROUNDS = 4
# setup slack (ps) under which the threshold swaps take a path's cells
export GRT_VT_MARGIN = 15
# hold slack (ps) under which a cell keeps its threshold in those swaps
export GRT_VT_HOLD_GUARD = 20
# register clock pins over this slew (ps, global-route estimate, worst
# corner) have their leaf driver replaced by this cell
export GRT_CLOCK_SLEW_TARGET = 60
export GRT_CLOCK_LEAF_CELL = BUFx16f_ASAP7_75t_SL
# The router's passes over the whole block take 25 to 53 minutes on twelve
# threads and end with tens of violations after the fourth (runs 21 and 23);
# later passes work only on what is left, for which no time has been
# measured yet. The stage's time limit (flow.mk) bounds it, and a violation
# report after every pass shows where the router fights.
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -verbose 1 -drc_report_iter_step 1
# Antenna repair after detailed routing runs the router again over the whole
# block (about 15 minutes a round at this size, plus the violations left);
# the global-route stage has repaired antennas, and what remains stands in
# sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# reporting
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(flow_dir)/cts_pre.tcl
# BUFx12 in place of the tree builder's own pick of BUFx24 for every level,
# whose 1,473 buffers took 644 um2, 3.5% of the design area (run 14)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(flow_dir)/cts_post.tcl
export FLOW_SDC = $(project_dir)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 15
# the hold repair after the tree (flow/hold_fix.tcl), in ps: the hold slack
# that it aims at on placement parasitics, over the SDC's 8 ps of hold
# uncertainty, and the setup slack that it leaves for routing. The margin is
# the global route's: at 5 ps, 2,620 scan inputs were left between 5 and
# 10 ps after the tree (run 28's 4_cts.odb) and took a second cell each at
# global route, where the scan inputs' slack moved by a median of +0.4 ps
# from placement to global route.
export CTS_HOLD_MARGIN = 10
# Rounds of that repair. After four rounds 756 endpoints were still under the
# margin, and the fourth round had put in 749 cells (trial on run 28's
# placement); each round here takes under a minute, where each round at
# global route routes the changed nets again.
export CTS_HOLD_ROUNDS = 6
export CTS_SETUP_RESERVE = 20
export SETUP_SLACK_MARGIN = 0

# finishing
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_rc.tcl

# eco
# The stage (flow/eco.tcl) times the routed database on its extracted wires.
# Port buffers, slew and hold were repaired before detailed routing, so the
# stage repairs only what the detailed wires changed: threshold swaps first
# (they keep every wire), then a wire pass for what they leave: delay cells
# for hold, split loads for slew, larger clock drivers for clock slew and
# sizing for setup, legalised around locked cells and routed incrementally
# by the router in a session of its own. On release 1.2's routed block (run
# 35) the swaps left setup -10.5 ps on 5 endpoints, hold up to -8.9 ps on
# 42 scan inputs, one 99-load net at 0.343 ns and two clock pins at 63.4 ps
# at TT, each of which needs wires. Run 26's router went over the whole
# block after 53 hold cells because it ran a second time in one session
# after a first call had stopped on DRT-1231 (run 34), so each router call
# now has its own session, and after DRT-1231 the named instances' nets lose
# their wires and a new session routes again. Margins in ps: the hold slack
# aimed at in every mode at every corner, and the setup slack kept.
# The wire pass is off: in run 36 its incremental route took about 29
# minutes an iteration on twelve threads, near a whole route's, and stopped
# on DRT-1231 at a flop that it had not touched. Its fixes for run 35's
# misses now run at global route (flow/grt_post.tcl): the test modes' port
# budgets in the flow's SDC, a larger hold margin for paths from input
# ports, a slew margin, swaps within a setup margin and larger clock leaves. ECO_WIRE_PASSES = 1 or more turns it on again.
export ECO_WIRE_PASSES = 0
export ECO_ROUTE_ATTEMPTS = 3
export ECO_HOLD_MARGIN = 4
export ECO_SETUP_RESERVE = 10
# passes of the resizer's setup repair by sizing alone (no buffers, no pin
# swaps) in a wire pass, run only where setup fails after the swaps
export ECO_SETUP_PASSES = 4
export ECO_VT_ROUNDS = 4
# A net over the slew target whose driver is SLVT has its loads split in
# groups of at most ECO_SPLIT_LOADS, nearest together, each behind a new
# buffer at the group's centre, where every load has ECO_SPLIT_DELAY ps of
# setup room over the reserve.
export ECO_SPLIT_CELL = BUFx6f_ASAP7_75t_SL
export ECO_SPLIT_LOADS = 25
export ECO_SPLIT_DELAY = 25
# Register clock pins over the clock slew target (ps; the specification's
# limit is 60 at TT) at these corners: the net's driver takes SLVT, and a
# larger cell where it already is SLVT (from:to).
export ECO_CLOCK_SLEW_CORNERS = tt
export ECO_CLOCK_SLEW_TARGET = 58
export ECO_CLOCK_UPSIZE = BUFx12_ASAP7_75t_SL:BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL:BUFx24_ASAP7_75t_SL \
  ICGx1_ASAP7_75t_SL:ICGx2_ASAP7_75t_SL ICGx2_ASAP7_75t_SL:ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL:ICGx4_ASAP7_75t_SL
# The ECO times its database as sign-off does (flow/eco_timing.tcl): each
# mode at each corner in a session of its own, on parasitics extracted with
# the platform's via resistance, so many sessions side by side.
export ECO_TIMING_MODES = func shift capture
export ECO_TIMING_CORNERS = ss tt ff
export ECO_TIMING_JOBS = 9
# Setup slack (ps) under which paths still take SLVT cells, and the slew (ps)
# over which a pin's driver does, both on the extracted wires. Timed so, the
# ECO's worst setup and hold of each mode and corner equalled sign-off's
# within 0.01 ps on run 26's final database, so the margin is the 1 ps bound
# of that comparison rather than the 15 ps that one endpoint once needed
# (sign-off read it 1.7 ps worse than the ECO's own session, run 26).
export ECO_VT_MARGIN = 1
export ECO_SLEW_TARGET = 300
# the router's last iteration after the repairs
export ECO_ROUTE_ITERATIONS = 20
