# Constraints that the flow reads: the functional clocks and the scan group
# clocks together, with test_mode and scan_en left free, so that placement
# buffers the scan-enable net and the clock trees and hold repair serve the
# functional and test modes at once. Sign-off reads each mode on its own.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan group clocks, rising edges 1250 ps apart
create_clock -name scan_clk_g0 -period 5000 -waveform {0 2500} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_g3]
set_clock_uncertainty -setup 27 [get_clocks scan_clk_g*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_g*]

# the group multiplexers pass either set, never both
set_clock_groups -physically_exclusive -group {core_clk axi_clk} \
  -group {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}

# The test modes' port budgets, against each group's clock, added to the
# functional ones, so that the hold repairs see the ports' paths of shift and
# capture too. Without them, run 36's global route read -7.6 ps of hold at FF
# in shift alone (cmd_data[56] to u_front.u_decoder.port_data_q[56]) where
# this SDC read none under 4 ps, and the ECO's timing on the extracted wires
# read such paths failing in shift and capture at FF (run 36).
set ::interface_add_delay 1
source constraints/test_budgets.tcl
set ::interface_add_delay 0
