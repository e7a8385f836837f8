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

source constraints/test_budgets.tcl
