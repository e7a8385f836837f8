# clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they carry twice the cell derate
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# With interface_add_delay set to 1, the budgets add to those that the ports
# already have (the flow's SDC, which holds the functional and test budgets
# together).
set ::interface_add_delay 0
proc set_interface_delay {clock budget ports} {
  set outside [at_mean_arrival $clock]
  if {$::interface_add_delay} {
    lappend outside -add_delay
  }
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
