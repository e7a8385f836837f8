source [file join [file dirname [file normalize [info script]]] hold_fix.tcl]
source [file join [file dirname [file normalize [info script]]] repair.tcl]
source $::env(LAYER_PARASITICS_FILE)

# the global route before any repair, for comparison
write_db $::env(RESULTS_DIR)/5_1_grt_plain.odb
estimate_parasitics -global_routing
repair_report grt "global route"

# Changed nets are routed again between the steps. An incremental route can
# end with overflow (after the slew repair's 53 buffers on the mended RTL's
# first try), and the router then counts its routes as missing unless the
# next command allows congestion too, so every net is routed again with the
# stage's congestion iterations, and the incremental session allows it.
proc grt_end_incremental {} {
  global_route -end_incremental -allow_congestion
  grt::set_allow_congestion 0
  if {![grt::have_routes]} {
    puts "grt: the incremental route left overflow, so every net is routed again"
    global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

proc grt_reroute {} {
  grt_end_incremental
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
}

global_route -start_incremental -allow_congestion

# Ports, after the chains are stitched: the flow's buffer_ports ran before
# placement, so scan_in and scan_out met their flops and test-mode gates
# directly (17 ports at run 22's sign-off).
repair_port_buffers grt $::env(PORT_BUFFER_CELL)

# slew, capacitance and fanout at the specification's slew limit (ps), with
# a margin (percent) for the step from the global route's estimate to the
# extracted wires: net8311 (a BUFx10 to 99 loads) read 297.5 ps at FF here
# and 343 ps extracted in run 35, 15% more, so the repair at the bare limit
# left it
set_max_transition $::env(MAX_SLEW) [current_design]
set start [clock seconds]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
puts "grt: slew repair took [expr {[clock seconds] - $start}] s"
detailed_placement
grt_reroute
repair_report grt "after port buffers and slew repair"

# scan links off the outputs of registers that launch failing or near paths
repair_scan_isolation grt $::env(SCAN_ISOLATION_CELL) $::env(SCAN_ISOLATION_MARGIN)
detailed_placement
grt_reroute
repair_report grt "after scan-link isolation"

# Hold for every mode at both corners, on the global route's parasitics. The
# flow SDC holds the functional and scan clocks together with test_mode and
# scan_en free, so its paths cover those of func, shift and capture. The
# margin stands for the difference between global-route and extracted hold
# slack (the floorplan document derives it).
# Paths from input ports are held to a larger margin (hold_fix.tcl).
set start [clock seconds]
set hold_fix_port_margin $::env(GRT_PORT_HOLD_MARGIN)
hold_fix_run $::env(GRT_HOLD_ROUNDS) $::env(GRT_HOLD_MARGIN) $::env(GRT_SETUP_RESERVE) \
  $hold_fix_menu grt_reroute grt_hold
puts "grt: hold repair took [expr {[clock seconds] - $start}] s"
repair_report grt "after the hold repair"

# Setup by threshold swaps of logic cells, which move no cell. A faster
# launching register would shorten its hold paths too, so registers keep
# their cells. The swaps come last because a buffer inserted after
# replace_cell stops on EST-0104 (inconsistent parasitics state); the ECO
# repairs any hold that they take.
# They take every path within GRT_VT_MARGIN of failing, for the step to the
# detailed wires. The resizer's setup repair by sizing alone was tried here
# first, on run 36's tree, and was still in its first pass after 20 minutes
# (with four passes at most), recomputing delays after each move, so the
# stage does not size for setup.
# A cell that carries a path under GRT_VT_HOLD_GUARD of hold slack keeps
# its threshold (repair.tcl).
repair_vt_swap grt $::env(GRT_VT_ROUNDS) 0 $::env(GRT_VT_MARGIN) $::env(GRT_VT_HOLD_GUARD)

# Clock leaves: a leaf driver whose register clock pins read over the target
# here takes a larger SLVT buffer. Run 35's quad leaf
# (clkbuf_3_7__f_u_back.u_shader_if.quad_clk, a BUFx12 at LVT to 6 loads)
# read 79.3 ps at SS on this estimate and 63.4 ps at TT extracted against
# the specification's 60; the next leaf read 68.9 ps here and met it. A
# replace_cell, like the swaps, comes after every inserted buffer.
repair_clock_leaves grt $::env(GRT_CLOCK_SLEW_TARGET) $::env(GRT_CLOCK_LEAF_CELL)
detailed_placement
check_placement -verbose

# cells inserted since the floorplan have no supply connection
global_connect
grt_end_incremental
estimate_parasitics -global_routing
repair_report grt "after the repairs"
