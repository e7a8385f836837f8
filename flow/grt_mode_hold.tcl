# A probe: hold slack on the global route's parasitics, one SDC at one or two
# corners in a session of its own, to compare what the global route's hold
# repair times (the flow SDC, slow and fast corners together) with what each
# mode sees. Reads PROBE_DB (a global-route database), PROBE_SDC, PROBE_CORNERS
# ("slow fast", "fast" or "slow") and writes PROBE_OUT, tab-separated lines:
#   worst CORNER HOLD_PS
#   hold CORNER PIN SLACK_PS STARTPOINT   for every endpoint under 20 ps
set corners $::env(PROBE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set key [string toupper $corner]_LIB_FILES
  foreach library $::env($key) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set out [open $::env(PROBE_OUT) w]
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max 20 \
              -group_path_count 10000000 -endpoint_path_count 1]
  set worst 1.0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < $worst} { set worst $slack }
    puts $out [join [list hold $corner [get_full_name [$end pin]] \
                       [format %.2f [expr {$slack * 1e12}]] \
                       [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $out [join [list worst $corner [format %.2f [expr {$worst * 1e12}]]] \t]
}
close $out
