# scan group clocks, rising edges 1250 ps apart
create_clock -name scan_clk_g0 -period 5000 -waveform {0 2500} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_g3]

# test mode replaces every group clock and blocks the raw resets
set_case_analysis 1 [get_ports test_mode]

# The scan flops' SE pins, found by their cell, since the layout is read flat.
proc scan_enable_pins {} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend found $pin
    }
  }
  return $found
}

if {$scan_enable} {
  # Shift holds scan_en at 1 on every scan flop's SE pin, not on the port:
  # OpenSTA disables a clock gate's CLK to GCLK arcs once its SE pin is a
  # constant 1, which would leave every register behind the clock gates
  # untimed. The clock gates' SE pins stay free and keep their gating checks.
  set_case_analysis 1 [scan_enable_pins]
} else {
  # capture holds scan_en at 0, the functional inputs of the scan flops
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.tcl

if {$scan_enable} {
  # In shift, scan_en reaches only the clock gates' SE pins, in all four
  # groups, with the 2 ns that a tester input has in the test modes. It holds
  # at 1 all through shift, and the tester changes it only between shift and
  # capture, a whole group period (5 ns) before any group clock edge, which
  # the scan shift bench asserts (checks/scan_shift_tb.sv): so its paths
  # have two periods for setup, and their hold stays at the launching edge.
  set_interface_delay scan_clk_g0 2000 {scan_en}
  # setup of the scan_en paths at the second group clock edge after launch
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  # hold of the scan_en paths back at the edge that launches them
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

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
