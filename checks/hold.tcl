# One mode at one corner, in a session of its own: with several corners
# loaded, OpenSTA times the fast corner with the slow corner's delays.
# the flow's own views at SS and FF; the flow times no TT corner, so TT takes
# the kit's typical views. The macros have a typical view only, which every
# corner reads with the SDC's doubled derate.
set mode $::env(HOLD_MODE)
switch $::env(HOLD_CORNER) {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "hold: no corner $::env(HOLD_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_DB)

# extracted parasitics when a SPEF is given, else the placement estimate
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics [file tail $::env(HOLD_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The mode's SDC as written, or HOLD_SDC where it is given (a test input):
# the report never moves a case value itself, so what it counts is what
# sign-off and the top level read. The port budgets count from the built
# tree's mean arrival, so the parasitics are read first.
set ::clock_tree_built 1
set sdc constraints/$mode.sdc
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
  set sdc $::env(HOLD_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set near $::env(HOLD_NEAR)
set shown $::env(HOLD_PATHS)
set out [open $::env(HOLD_OUT) w]
puts $out "hold mode $mode corner $::env(HOLD_CORNER)"
set views {}
foreach library $libraries {
  if {[regexp {_(SS|TT|FF)_} [file tail $library] -> view]} {
    dict set views $view 1
  }
}
puts $out "libraries [llength $libraries] cell views [dict keys $views]"
puts $out "database [file tail $::env(HOLD_DB)]"
puts $out "parasitics $parasitics"
puts $out "sdc $sdc"

# endpoint classes: every pin that a hold check can end on, whatever the mode
proc pins_of {pattern names} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in $names} {
      lappend found $pin
    }
  }
  return $found
}

set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend macro_inputs $pin
  }
}
dict set pins sram $macro_inputs
dict set pins scan_in [pins_of SDF* SI]
dict set pins clock_gate [pins_of ICG* {ENA SE}]
dict set pins register [concat [pins_of SDF* {D SE}] [pins_of DFF* D]]
set output_pins {}
foreach port [get_ports -filter "direction == output"] {
  lappend output_pins [sta::get_port_pin $port]
}
dict set pins port $output_pins

# any other timed endpoint, so that none goes uncounted
set known {}
dict for {class class_pins} $pins {
  foreach pin $class_pins {
    dict set known $pin 1
  }
}
set others {}
foreach pin [sta::endpoints] {
  if {![dict exists $known $pin] && [get_property $pin slack_min] ne "INF"} {
    lappend others $pin
  }
}
dict set pins other $others

set class_names {sram scan_in clock_gate register port other}
set asynchronous_clocks {core_clk axi_clk}
set reset_ports {core_rst_n axi_rst_n}

proc clock_names {pins} {
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

proc register_clocks {pin} {
  set clock_pins {}
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $cell_pin lib_pin_name] in {CLK clk}} {
      lappend clock_pins $cell_pin
    }
  }
  return [clock_names $clock_pins]
}

# Why a pin has no hold check. What none of these explains is a miss, and
# the report fails on it.
proc untimed_reason {pin} {
  global mode asynchronous_clocks reset_ports
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  if {[$pin is_top_level_port]} {
    return ""
  }

  # a synchronizer's first stage, reached only from the other functional
  # clock, whose hold the SDC cuts, or from a raw reset port
  set capture [register_clocks $pin]
  set sources 0
  set asynchronous 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    incr sources
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] in $reset_ports} {
        incr asynchronous
      }
      continue
    }
    set launch [clock_names $start]
    if {[llength $launch] == 1 && [llength $capture] == 1 && $launch ne $capture
        && $launch in $asynchronous_clocks && $capture in $asynchronous_clocks} {
      incr asynchronous
    }
  }
  if {$sources && $sources == $asynchronous} {
    return asynchronous
  }
  return ""
}

# The clock at the register that owns a pin, and the launching clocks, so
# that a miss shows where the clock stops.
proc clock_hint {pin} {
  set capture none
  if {![$pin is_top_level_port]} {
    set names [register_clocks $pin]
    if {[llength $names]} {
      set capture [join $names ,]
    }
  }
  set launch {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      lappend launch [get_full_name $start]
      continue
    }
    set names [clock_names $start]
    lappend launch [expr {[llength $names] ? [join $names ,] : "unclocked"}]
  }
  set launch [lsort -unique $launch]
  if {[llength $launch] > 4} {
    set launch [concat [lrange $launch 0 3] ...]
  }
  return "capture $capture launch [expr {[llength $launch] ? [join $launch ,] : "none"}]"
}

proc path_clock {path_end} {
  set start [[$path_end path] start_path]
  if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [$start tag] -> clock]} {
    return $clock
  }
  return none
}

proc path_line {path_end} {
  set start [[$path_end path] start_path]
  set target [$path_end target_clk]
  return [format "path %.2f ps from %s (%s) to %s (%s)" [expr {[$path_end slack] * 1e12}] \
            [get_full_name [$start pin]] [path_clock $path_end] [get_full_name [$path_end pin]] \
            [expr {$target eq "NULL" ? "none" : [get_name $target]}]]
}

proc worst_paths {selection} {
  global shown
  set lines {}
  foreach path_end [lrange [find_timing_paths -path_delay min {*}$selection -group_path_count $shown \
                              -endpoint_path_count 1 -sort_by_slack] 0 [expr {$shown - 1}]] {
    lappend lines [path_line $path_end]
  }
  return $lines
}

# every endpoint, its class and slack
foreach class $class_names {
  dict set timed $class 0
  dict set failing $class 0
  dict set close $class 0
  dict set worst $class INF
  dict set misses $class {}
}
set reasons {}
set endpoint_count 0
dict for {class class_pins} $pins {
  foreach pin $class_pins {
    incr endpoint_count
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} {
      set reason [untimed_reason $pin]
      if {$reason eq ""} {
        dict lappend misses $class $pin
      } else {
        dict incr reasons [list $class $reason]
      }
      continue
    }
    dict incr timed $class
    if {$slack < 0} {
      dict incr failing $class
    } elseif {$slack < $near} {
      dict incr close $class
    }
    if {[dict get $worst $class] eq "INF" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
}

set total_timed 0
set total_failing 0
set total_close 0
set total_missed 0
foreach class $class_names {
  incr total_timed [dict get $timed $class]
  incr total_failing [dict get $failing $class]
  incr total_close [dict get $close $class]
  incr total_missed [llength [dict get $misses $class]]
}
set worst_path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst_path eq ""} {
  error "hold: no timed hold path in $mode"
}
set worst_slack [$worst_path slack]
puts $out "worst [path_line $worst_path]"
puts $out "endpoints $endpoint_count timed $total_timed failing $total_failing near $total_close\
  untimed [expr {$endpoint_count - $total_timed}] missed $total_missed"

# by class of endpoint
foreach class $class_names {
  set class_pins [dict get $pins $class]
  set count [llength $class_pins]
  set lines {}
  if {[dict get $timed $class]} {
    set lines [worst_paths [list -to $class_pins]]
  }
  set class_worst [dict get $worst $class]
  if {$class_worst ne "INF"} {
    set class_worst [format %.2f $class_worst]
  }
  puts $out "class $class pins $count timed [dict get $timed $class] failing [dict get $failing $class]\
    near [dict get $close $class] untimed [expr {$count - [dict get $timed $class]}] worst $class_worst paths [llength $lines]"
  dict for {key number} $reasons {
    lassign $key reason_class reason
    if {$reason_class eq $class} {
      puts $out "untimed $reason $number"
    }
  }
  foreach line $lines {
    puts $out $line
  }
  set missed [dict get $misses $class]
  foreach pin [lrange $missed 0 [expr {$shown * 10 - 1}]] {
    puts $out "miss [get_full_name $pin] [clock_hint $pin]"
  }
  if {[llength $missed] > $shown * 10} {
    puts $out "miss more [expr {[llength $missed] - $shown * 10}]"
  }
}

# by pair of clocks: the group pairs in test modes, the functional crossings
proc under_margin {selection} {
  global near
  set failing 0
  set close 0
  foreach path_end [find_timing_paths -path_delay min {*}$selection -slack_max $near \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path_end slack] < 0} {
      incr failing
    } else {
      incr close
    }
  }
  return [list $failing $close]
}

set pairs {}
set group_clocks [get_clocks -quiet scan_clk_g*]
foreach from $group_clocks {
  foreach to $group_clocks {
    if {$from ne $to} {
      lappend pairs "groups [get_name $from] [get_name $to]" [list -from $from -to $to]
    }
  }
}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
    lappend pairs "crossing $from $to" [list -from [get_clocks $from] -to [get_clocks $to]]
  }
}
foreach {pair selection} $pairs {
  lassign [under_margin $selection] count_failing count_near
  set lines [worst_paths $selection]
  puts $out "clocks $pair failing $count_failing near $count_near paths [llength $lines]"
  foreach line $lines {
    puts $out $line
  }
}
puts $out "end"
close $out
puts "hold: $mode $::env(HOLD_CORNER): $total_failing failing, $total_close near,\
  $total_missed untimed without a reason, worst [format %.2f [expr {$worst_slack * 1e12}]] ps"
