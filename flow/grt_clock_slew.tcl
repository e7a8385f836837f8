# A probe: the slew at register clock pins on the global route's parasitics,
# by the cell that drives each pin's net, at one corner in a session of its
# own. Reads PROBE_DB, PROBE_CORNER (slow, fast or tt) and writes PROBE_OUT,
# tab-separated lines, worst first:
#   clock DRIVER MASTER WORST_PS PINS
set corner $::env(PROBE_CORNER)
if {$corner eq "tt"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set worst [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set net [get_nets -of_objects $pin]
  set driver "-"
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_full_name [get_cells -of_objects $other]]
    }
  }
  if {![dict exists $worst $driver] || [lindex [dict get $worst $driver] 0] < $slew} {
    dict set worst $driver [list $slew [expr {[dict exists $worst $driver] ? [lindex [dict get $worst $driver] 1] + 1 : 1}]]
  } else {
    dict set worst $driver [list [lindex [dict get $worst $driver] 0] [expr {[lindex [dict get $worst $driver] 1] + 1}]]
  }
}
set rows {}
dict for {driver value} $worst {
  set master [expr {$driver eq "-" ? "-" : [get_property [get_cells $driver] ref_name]}]
  lappend rows [list $driver $master [format %.2f [lindex $value 0]] [lindex $value 1]]
}
set out [open $::env(PROBE_OUT) w]
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $out [join [concat clock $row] \t]
}
close $out
