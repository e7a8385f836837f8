# The ECO's timer: one mode at one corner, in a session of its own, read as
# sign-off reads it. The corner's Liberty for the three thresholds and the
# macros' views, the database, the extracted parasitics (one set serves every
# corner, as the kit has one set of extraction rules), the mode's SDC as
# written and propagated clocks. With several corners in one session OpenSTA
# times the fast corner with the slow corner's delays, and the flow's SDC,
# which merges the modes and leaves scan_en free, times paths that no mode
# has: so the ECO no longer times in its own session.
#
# Reads ECO_TIMING_DB, ECO_TIMING_SPEF, ECO_TIMING_MODE, ECO_TIMING_CORNER
# (ss, tt or ff), ECO_VT_MARGIN and ECO_SLEW_TARGET (ps) and writes
# ECO_TIMING_OUT, lines of tab-separated words:
#   worst MODE CORNER SETUP_PS HOLD_PS FAILING_SETUP FAILING_HOLD
#   swap CELL why        a logic cell on a setup path under the margin, the
#                        driver of a pin over the slew target, or the driver
#                        of a register clock pin over the clock slew target
#   hold PIN SLACK_PS    an endpoint under ECO_HOLD_MARGIN of hold slack
#   slew PIN DRIVER      a pin over the slew target and its driving cell
#   clock PIN SLEW_PS DRIVER
#                        a register clock pin over ECO_CLOCK_SLEW_TARGET (ps)
#                        at the corners in ECO_CLOCK_SLEW_CORNERS, and the
#                        cell that drives its net
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
switch $corner {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "eco timing: no corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_TIMING_SPEF)
# the port budgets count from the built tree's mean arrival, so the
# parasitics are read first
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# the checks that sign-off counts as slack: on-chip variation, recovery and
# removal, and clock gating
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(ECO_TIMING_OUT) w]

proc failing {delay} {
  return [llength [find_timing_paths -path_delay $delay -slack_max 0 \
                     -group_path_count 10000000 -endpoint_path_count 1]]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $out [join [list worst $mode $corner [format %.3f [expr {$setup * 1e12}]] \
                   [format %.3f [expr {$hold * 1e12}]] [failing max] [failing min]] \t]

# Setup paths under the margin, walked from the endpoint back to the launching
# register as repair_vt_swap walks them: the endpoint's cell keeps its master,
# and so do clock gates, latches and macros. A failing path's launching
# register takes SLVT too; on a path that only lies under the margin it stays.
foreach end [find_timing_paths -path_delay max -slack_max $::env(ECO_VT_MARGIN) \
               -group_path_count 100000 -endpoint_path_count 1] {
  set path_failing [expr {[$end slack] < 0}]
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {[get_property $pin is_port]} {
      break
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set launch [expr {[get_property $pin direction] eq "output" && [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]}]
    if {$launch && !$path_failing} {
      break
    }
    if {[regexp {^(DHL|DLL|ICG|fakeram)} $master]} {
      if {$launch} {
        break
      }
      continue
    }
    # hold delay cells keep their threshold (flow/repair.tcl, repair_delay_cell)
    set delay_cell [expr {[regexp {^HB} $master] || [regexp {^(hold_fix|grt_hold|eco_hold)_[0-9]+_[0-9]*$} [get_full_name $inst]]}]
    if {!$delay_cell && [regexp {_ASAP7_75t_(L|R)$} $master]} {
      puts $out [join [list swap [get_full_name $inst] [expr {$path_failing ? "setup" : "margin"}]] \t]
    }
    if {$launch} {
      break
    }
  }
}

# Pins over the slew target get an SLVT driver, which keeps every wire.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $slew_text] {
  # the report prints bus bits without the escapes that the names keep
  set port 0
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
    set port 1
  }
  if {[llength $pin] == 0} {
    error "eco timing: pin $name of the slew report not found"
  }
  # a port's net goes by the port's name
  if {$port} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    # an input port drives it
    puts $out [join [list slew [get_full_name $pin] -] \t]
  }
  foreach driver $drivers {
    set inst [get_cells -of_objects $driver]
    if {[regexp {_ASAP7_75t_(L|R)$} [get_property $inst ref_name]]} {
      puts $out [join [list swap [get_full_name $inst] slew] \t]
    }
    puts $out [join [list slew [get_full_name $pin] [get_full_name $inst]] \t]
  }
}

# Endpoints under the hold margin, ports among them, with their slack.
foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
               -group_path_count 10000000 -endpoint_path_count 1] {
  puts $out [join [list hold [get_full_name [$end pin]] [format %.3f [expr {[$end slack] * 1e12}]]] \t]
}

# Register clock pins over the clock slew target at the corners that it
# names (the SRAM macros' clock pins left out): the driver of the pin's net
# takes SLVT (wires kept), and the line names it for a larger cell where it
# already is SLVT.
if {$corner in $::env(ECO_CLOCK_SLEW_CORNERS)} {
  set target $::env(ECO_CLOCK_SLEW_TARGET)
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    # the SRAM macros' clock pins are no register clock pins: sign-off
    # counts 12,565 pins without them (run 35)
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    incr clock_pins
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value eq "" || ![string is double -strict $value]} {
        error "eco timing: no $property at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    if {$slew <= $target} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "eco timing: clock pin [get_full_name $pin] has [llength $drivers] drivers"
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    puts $out [join [list clock [get_full_name $pin] [format %.3f $slew] [get_full_name $inst]] \t]
    if {[regexp {_ASAP7_75t_(L|R)$} [get_property $inst ref_name]]} {
      puts $out [join [list swap [get_full_name $inst] clock_slew] \t]
    }
  }
  if {$clock_pins == 0} {
    error "eco timing: no register clock pins"
  }
}
puts $out end
close $out
puts "eco timing: $mode $corner: setup [format %.2f [expr {$setup * 1e12}]] ps, hold [format %.2f [expr {$hold * 1e12}]] ps"
