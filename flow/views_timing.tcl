# Liberty model of the block in func at one corner. Only that corner's
# libraries are loaded: with SS and FF in one session, the FF model took the
# SS delays and voltage (store_valid 573 ps after core_clk, where FF alone
# gives 337 ps). The constraints are the func ones without the inputs'
# driving cell (views_model_sdc.tcl).
source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
set libraries [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/func_model_[string tolower $corner].sdc

# Nothing may be timed before the model is written: the writer takes the
# output loads away, but delays found earlier with them stay, and every
# clock-to-out arc then counted the 5 fF load twice (15 ps at SS, run 32).
set name vrs_slice_func_[string tolower $corner]
write_timing_model -library_name $name -cell_name vrs_slice $::env(VIEWS_DIR)/$name.lib

# Sign-off refers each budget to the register nearest the mean clock arrival
# at each corner, and the constraints view takes the SS pick. Its distance
# from this corner's mean is what the view moves a budget by here.
if {$corner ne "SS"} {
  source /opt/signoff/sdc.tcl
  set view [open $::env(VIEWS_DIR)/vrs_slice_func.sdc]
  set references [dict create]
  foreach line [split [read $view] \n] {
    if {[regexp {get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $view
  dict for {clock pin} $references {
    set mean [mean_clock_arrival $clock]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    set offset [expr {[sta::time_sta_ui [lindex [dict get $arrival $clock] 1]] - $mean}]
    puts [format "views: func at %s: %s budgets refer to %s, %+.1f ps from the mean arrival" $corner $clock $pin $offset]
  }
}
