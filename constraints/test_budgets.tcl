# The port budgets of the test modes, each interface against its scan group's
# clock. Shift and capture read them alone (constraints/test_modes.tcl); the
# flow's SDC adds them to the functional budgets (constraints/flow.sdc).
# group 0: front end, density fetch and its AXI port
set_interface_delay scan_clk_g0 2000 {cmd_valid cmd_ready cmd_data[*]}
set_interface_delay scan_clk_g0 2000 {stamp_valid stamp_ready stamp_data[*]}
set_interface_delay scan_clk_g0 2000 {axi_ar* axi_rvalid axi_rready axi_rdata[*] axi_rresp[*] axi_rlast}
set_interface_delay scan_clk_g0 2000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# group 1: shader interface
set_interface_delay scan_clk_g1 2000 {quad_valid quad_data[*] quad_credit}
set_interface_delay scan_clk_g1 2000 {ret_valid ret_tag[*] ret_data[*] ret_credit}
set_interface_delay scan_clk_g1 2000 {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# group 2: upsampler and tile memory
set_interface_delay scan_clk_g2 2000 {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}

# group 3: store-out
set_interface_delay scan_clk_g3 2000 {store_valid store_ready store_data[*] store_last}
set_interface_delay scan_clk_g3 2000 {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
