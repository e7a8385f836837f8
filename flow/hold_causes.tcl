# The causes of hold repair: every hold check of one corner, in a session of
# its own, with the clock arrivals at both ends of its path and where each
# register hangs on the clock tree. flow/hold_causes.py reads two of these
# files (FF for hold, SS for the setup slack of the same pins) and writes the
# figures by class.
#
# Reads CAUSE_DB, CAUSE_CORNER (ss or ff), CAUSE_PARASITICS (placement,
# grt, or a SPEF file), CAUSE_SDC (the flow's SDC, which holds every mode's
# paths with scan_en and test_mode free, as the hold repair times them) and
# writes CAUSE_OUT for the checks under CAUSE_NEAR ps of hold slack, lines of
# tab-separated words:
#   end PIN CLASS HOLD_PS HOLD_TIME_PS LAUNCH_LATENCY_PS CAPTURE_LATENCY_PS
#       DATA_ARRIVAL_PS SETUP_PS START_PIN START_LEAF END_LEAF START_GATE
#       END_GATE START_DEPTH END_DEPTH DISTANCE_UM
# CLASS is scan_in, sram, register, clock_gate or other; a LEAF is the net on
# the clock pin, a GATE the clock gate or multiplexer above it, a DEPTH the
# buffers between them; DISTANCE_UM is the Manhattan distance from the
# launching pin to the endpoint.
switch $::env(CAUSE_CORNER) {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "hold_causes: no corner $::env(CAUSE_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CAUSE_DB)
set parasitics $::env(CAUSE_PARASITICS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "grt"} {
  # the global route of the database again, with the flow's layer capacities
  source [file join [file dirname [info script]] grt_pre.tcl]
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(CAUSE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock gate or multiplexer above a leaf net, and the buffers between
proc clock_place {net_name} {
  global clock_place_cache block
  if {[info exists clock_place_cache($net_name)]} {
    return $clock_place_cache($net_name)
  }
  set net [$block findNet $net_name]
  set depth 0
  set gate root
  while {$net ne "NULL" && $depth < 64} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      set gate [$inst getName]
      break
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  set clock_place_cache($net_name) [list $gate $depth]
  return $clock_place_cache($net_name)
}

# the clock pin of the cell that owns a pin, or nothing
proc clock_pin_of {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK clk} {
    set found [get_pins -quiet $cell/$name]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

# the clock net on a cell's clock pin
proc leaf_of {clock_pin} {
  if {![llength $clock_pin]} {
    return -
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {[llength $net]} {
    return [get_full_name $net]
  }
  return -
}

# the early clock arrival at a clock pin (ps); OpenSTA's PathEnd latency
# methods crash in this build, so the pin's own arrival is read
proc clock_arrival {clock_pin} {
  if {![llength $clock_pin]} {
    return -
  }
  set arrival [get_property $clock_pin arrival_min_rise]
  if {$arrival eq ""} {
    return -
  }
  return [format %.2f $arrival]
}

proc class_of {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} { return sram }
  if {[regexp {^(ICG|DHL|DLL)} $master]} { return clock_gate }
  if {[regexp {^SDF} $master] && $name eq "SI"} { return scan_in }
  if {[regexp {^(SDF|DFF)} $master]} { return register }
  return other
}

proc location {pin} {
  global dbu
  if {[get_property $pin is_port]} {
    return {}
  }
  foreach object [sta::sta_to_db_pin $pin] {
    if {[string match *dbITerm $object]} {
      set box [$object getBBox]
      return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
  }
  return {}
}

set out [open $::env(CAUSE_OUT) w]
puts $out "# hold_causes corner $::env(CAUSE_CORNER) database [file tail $::env(CAUSE_DB)] parasitics [file tail $parasitics] sdc [file tail $::env(CAUSE_SDC)]"
set count 0
puts "hold_causes: timing"
# First the path ends' own figures: a later query of setup slack searches
# again and frees every path end.
set records {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $::env(CAUSE_NEAR)] {
  set path [$end path]
  set pin [$path pin]
  if {[get_property $pin is_port]} {
    continue
  }
  # the launching register's output, or the port: the path's pins run from
  # the endpoint back through the launching cell into the clock network
  set start ""
  foreach p [lrange [$path pins] 1 end] {
    if {[get_property $p is_port]} {
      set start $p
      break
    }
    if {[get_property $p direction] eq "output" &&
        [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property [get_cells -of_objects $p] ref_name]]} {
      set start $p
      break
    }
  }
  if {$start eq ""} {
    set start [lindex [$path pins] end]
  }
  lappend records [list $pin $start [format %.2f [expr {[$end slack] * 1e12}]] \
                     [format %.2f [expr {[$end margin] * 1e12}]] \
                     [format %.2f [expr {[$end data_arrival_time] * 1e12}]]]
}
puts "hold_causes: [llength $records] hold checks"

foreach record $records {
  lassign $record pin start slack margin arrival
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF"} {
    set setup inf
  } else {
    set setup [format %.2f $setup]
  }
  set start_clock {}
  if {![get_property $start is_port]} {
    set start_clock [clock_pin_of $start]
  }
  set end_clock [clock_pin_of $pin]
  set start_leaf [leaf_of $start_clock]
  set end_leaf [leaf_of $end_clock]
  lassign [expr {$start_leaf ne "-" ? [clock_place $start_leaf] : {- -}}] start_gate start_depth
  lassign [expr {$end_leaf ne "-" ? [clock_place $end_leaf] : {- -}}] end_gate end_depth
  set a [location $start]
  set b [location $pin]
  set distance -
  if {[llength $a] && [llength $b]} {
    set distance [format %.2f [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
  }
  puts $out [join [list end [get_full_name $pin] [class_of $pin] $slack $margin \
                     [clock_arrival $start_clock] [clock_arrival $end_clock] $arrival \
                     $setup [get_full_name $start] $start_leaf $end_leaf \
                     $start_gate $end_gate $start_depth $end_depth $distance] \t]
  incr count
}
close $out
puts "hold_causes: $count endpoints written"
