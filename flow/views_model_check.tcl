# The block's own timing from its pins at one corner, against which the
# timing model's arcs are compared: setup and hold of each input to its clock, each
# output's clock-to-out at the sign-off load, and the clock insertion delays.
# Each input gets the transition of the sign-off BUFx4 but no driving cell,
# no derate and no uncertainty, as a top level that drives the flat block's
# pins with its own cells would time it. The figures are then taken again
# with the BUFx4 driving every input, so that its share of each arc shows.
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

set work $::env(VIEWS_CHECK_WORK)
set stem $work/func_model_[string tolower $corner]
set figures [open $work/block.txt w]

proc sdc_lines {file patterns} {
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] \n] {
    foreach pattern $patterns {
      if {[string match $pattern $line]} {
        lappend lines $line
      }
    }
  }
  close $stream
  return $lines
}

# clocks, case analysis and loads of the sign-off constraints, transitions
# of the model constraints
set signoff [sdc_lines $stem.signoff.sdc \
  {"create_clock *" "set_propagated_clock *" "set_case_analysis *" "set_load *"}]
set drivers [sdc_lines $stem.signoff.sdc {"set_driving_cell *"}]
set transitions [sdc_lines $stem.sdc {"set_input_transition *"}]
if {[llength $drivers] == 0 || [llength $transitions] == 0} {
  puts "views: FAIL model check: [llength $drivers] driving cells and [llength $transitions] transitions read"
  exit 1
}
foreach line [concat $signoff $transitions] {
  eval $line
}
set loads [dict create]
foreach line $signoff {
  if {[regexp {^set_load -pin_load ([-0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load name]} {
    dict set loads $name $load
  }
}

set ports {}
foreach name $::env(VIEWS_CHECK_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    puts $figures "missing port $name"
    continue
  }
  set clock [expr {[string match axi_* $name] ? "axi_clk" : "core_clk"}]
  set direction [get_property $port direction]
  lappend ports $name $clock $direction
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      puts $figures [format "transition %s %s %.3f" $name $edge [get_property $port slew_max_$edge]]
    }
  } else {
    set_output_delay 0 -clock $clock $port
    if {[dict exists $loads $name]} {
      puts $figures "load $name [dict get $loads $name]"
    } else {
      puts $figures "missing load $name"
    }
  }
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc measure {phase} {
  global ports figures
  foreach {name clock direction} $ports {
    set port [get_ports $name]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} {
            puts $figures "missing $phase $check $name $edge"
            continue
          }
          # the worst end over every path group, as the model takes it
          set worst ""
          foreach end $ends {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
              set worst $end
            }
          }
          set slack [$worst slack]
          set value [expr {$check eq "setup" ? [[$worst target_clk] period] - $slack : -$slack}]
          puts $figures "$phase $check $name $clock $edge [ps $value]"
        }
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          puts $figures "missing $phase clock_to_out $name $edge"
          continue
        }
        set latest [tcl::mathfunc::max {*}[lmap end $ends {$end data_arrival_time}]]
        puts $figures "$phase clock_to_out $name $clock $edge [ps $latest]"
      }
    }
  }

  foreach clock {core_clk axi_clk} {
    with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency]
    set found 0
    foreach edge {rise fall} {
      set section [string range $report [string first "$edge -> $edge" $report] end]
      if {[string first "$edge -> $edge" $report] >= 0
          && [regexp {\n *([-0-9.]+) +([-0-9.]+) latency\n} $section -> early late]} {
        puts $figures "$phase tree $clock min $edge $early"
        puts $figures "$phase tree $clock max $edge $late"
        incr found
      }
    }
    if {$found != 2} {
      puts $figures "missing $phase tree $clock"
      puts $report
    }
  }
}

measure block

# the same figures with the sign-off driver, and its delay at each input
foreach line $drivers {
  eval $line
}
measure driven
foreach {name clock direction} $ports {
  if {$direction ne "input"} {
    continue
  }
  with_output_to_variable report [list report_checks -rise_from [get_ports $name] -to [get_clocks $clock] \
                                    -format full_clock_expanded]
  foreach pin [list $name $clock] role {data clock} {
    set pattern "\\n\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\\^ [string map {[ \\[ ] \\]} $pin] \\(in\\)\\n"
    if {[regexp $pattern $report -> delay]} {
      puts $figures "driver $name $role $delay"
    } else {
      puts $figures "missing driver $name $role"
    }
  }
}
close $figures
puts "views: model check figures written"
