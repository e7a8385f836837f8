# Hold repair by delay cells in front of the failing endpoints.
#
# The resizer's hold repair slows to a few endpoints a minute partway through
# its first pass on this block (runs 9, 11 and 12), and its pass and buffer
# limits are read only between passes. This repair times the design once a
# round: for every endpoint whose hold slack at either corner is under the
# margin, the repair walks its shortest path back from the endpoint to the
# launching register and puts delay cells in front of the first gate input on
# it whose worst setup slack (over every path through that pin) leaves room
# for them with the setup reserve kept. Where no pin has room for the whole
# need, the pin with the most room takes what fits. The SRAM write-data pins
# are the case: their short path from the data register meets the long
# select path at the last gate, so the delay goes on the data input of that
# gate (run 14's clock-tree database). Endpoints that no pin has room for
# are counted and left. At an output port the cells go in front of the cell
# that drives it. Paths from input ports can be held to a larger margin
# (hold_fix_port_margin, ps), since their hold slack fell most between the
# global route and the ECO's timing on the extracted wires (run 36: 22 ps on
# scan_in[5] to u_back.u_window.g_entry[20].row_q[6] in func at FF).
#
# hold_fix_run rounds margin reserve menu parasitics ?prefix?
#   margin and reserve in the SDC's unit (ps); menu lists {cell fast slow},
#   the cell's delay at the fast corner's hold and the slow corner's setup,
#   in rising order; parasitics is the command that times the design again
#   after a round; prefix begins the names of the new cells and nets.
#
# The menu's delays were read with get_property delay_min_rise and
# delay_max_rise on cells put in front of SRAM write-data pins on run 14's
# clock-tree database (placement parasitics); the rounds correct for cells
# that come out faster or slower than that.
set hold_fix_menu {
  {BUFx2_ASAP7_75t_L 20.7 43.7}
  {BUFx2_ASAP7_75t_R 26.9 61.3}
  {HB1xp67_ASAP7_75t_R 38.4 91.2}
  {HB2xp67_ASAP7_75t_R 49.6 112.9}
  {HB3xp67_ASAP7_75t_R 60.5 134.6}
  {HB4xp67_ASAP7_75t_R 68.7 159.6}
}

# hold slack under the margin at one corner: pin name -> slack (ps); the pin
# objects go to the array hold_fix_pin. A path that starts at an input port
# is held to hold_fix_port_margin instead (when it is set and larger): its
# slack is given less the difference, so that the need counts from the
# larger margin.
proc hold_fix_failing {corner margin} {
  global hold_fix_pin hold_fix_port_margin
  set port_margin $margin
  if {[info exists hold_fix_port_margin] && $hold_fix_port_margin > $margin} {
    set port_margin $hold_fix_port_margin
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $port_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [expr {[$path slack] * 1e12}]
    if {$port_margin > $margin} {
      if {[hold_fix_from_port $path]} {
        set slack [expr {$slack - ($port_margin - $margin)}]
      }
      if {$slack >= $margin} {
        continue
      }
    }
    set hold_fix_pin($name) $pin
    if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
      dict set failing $name $slack
    }
  }
  return $failing
}

# whether a path starts at an input port (a port's name has no '/', an
# instance pin's always has)
proc hold_fix_from_port {path} {
  set start [get_property $path startpoint]
  return [expr {[string first / [get_full_name $start]] < 0}]
}

# worst setup slack through a pin (ps)
proc hold_fix_setup_room {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return [expr {$slack}]
}

# the gate inputs on the shortest path to an endpoint, nearest first
proc hold_fix_path_inputs {name corner} {
  global hold_fix_pin
  set end [lindex [find_timing_paths -path_delay min -corner $corner -to $hold_fix_pin($name) \
                     -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set pins [[$end path] pins]
  set inputs {}
  set first 1
  foreach pin $pins {
    # an output port ends the path: the delay cells go in front of the
    # cell that drives it (the port buffer at global route)
    if {[get_property $pin is_port]} {
      if {$first} {
        set first 0
        continue
      }
      break
    }
    set first 0
    set direction [get_property $pin direction]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$direction eq "output"} {
      # the launching register, clock gate or SRAM ends the data path
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
        break
      }
      continue
    }
    lappend inputs $pin
  }
  # A delay cell at an SRAM pin stands outside the macro's keep-out and drives
  # the wire across it: one at a tile bank's write data took 167 ps at SS in
  # place of 91 (run 18). The gate before the pin takes the cells instead.
  if {[llength $inputs] > 1 && [regexp {^fakeram} [get_property [get_cells -of_objects [lindex $inputs 0]] ref_name]]} {
    set inputs [lrange $inputs 1 end]
  }
  return $inputs
}

proc hold_fix_location {name} {
  global hold_fix_pin
  set iterm ""
  foreach object [sta::sta_to_db_pin $hold_fix_pin($name)] {
    if {[string match *dbITerm $object]} {
      set iterm $object
    }
  }
  if {$iterm eq ""} {
    error "hold_fix: no instance pin for $name"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# The cells for one endpoint: the cell of least area that covers the need at
# the fast corner within the setup room, after as many cells of the most
# delay as the need takes; each cell only while the setup room lasts. Menu
# entries are {cell fast slow area}. HB1xp67 (0.058 um2, 38.4 ps) has less
# area than BUFx2 (0.073 um2, 20.7 ps), which the earlier pick by delay alone
# put in for every need under 21 ps; the buffers now serve only where the
# setup room is short.
proc hold_fix_choice {need room menu} {
  set chosen {}
  while {$need > 0} {
    set pick ""
    foreach entry $menu {
      lassign $entry cell fast slow area
      if {$fast >= $need && $slow <= $room && ($pick eq "" || $area < [lindex $pick 3])} {
        set pick $entry
      }
    }
    if {$pick eq ""} {
      # no one cell covers the need: the one of most delay that the room allows
      foreach entry $menu {
        if {[lindex $entry 2] <= $room && ($pick eq "" || [lindex $entry 1] > [lindex $pick 1])} {
          set pick $entry
        }
      }
      if {$pick eq ""} {
        break
      }
    }
    lappend chosen [lindex $pick 0]
    set need [expr {$need - [lindex $pick 1]}]
    set room [expr {$room - [lindex $pick 2]}]
  }
  return $chosen
}

# kind of endpoint, for the reports by class
proc hold_fix_class {name} {
  global hold_fix_pin
  set pin $hold_fix_pin($name)
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[regexp {^(ICG|DHL|DLL)} $master]} {
    return clock_gate
  }
  if {[string match */SI $name]} {
    return scan_in
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  return other
}

proc hold_fix_tally {counts} {
  set words {}
  foreach kind {register scan_in sram clock_gate port other} {
    if {[dict exists $counts $kind]} {
      lappend words "$kind [dict get $counts $kind]"
    }
  }
  return [join $words ", "]
}

proc hold_fix_run {rounds margin reserve menu parasitics {prefix hold_fix}} {
  global hold_fix_pin
  set sized {}
  foreach entry $menu {
    set cell [lindex $entry 0]
    if {[llength [get_lib_cells $cell]] == 0} {
      error "hold_fix: no cell $cell"
    }
    unset_dont_use [get_lib_cells $cell]
    lappend sized [list {*}[lrange $entry 0 2] [get_property [lindex [get_lib_cells */$cell] 0] area]]
  }
  set menu $sized
  # the slow corner's hold need counts at the ratio of the menu's delays
  set ratio [expr {[lindex $menu end 2] / [lindex $menu end 1]}]
  set serial 0
  set total 0
  set spent_cells [dict create]
  set spent_area [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set fast [hold_fix_failing fast $margin]
    set slow [hold_fix_failing slow $margin]
    set names [lsort -unique [concat [dict keys $fast] [dict keys $slow]]]
    puts [format "hold_fix: round %d: %d endpoints under %.0f ps (fast %d, slow %d)" \
            $round [llength $names] $margin [dict size $fast] [dict size $slow]]
    set kinds [dict create]
    foreach name $names {
      dict incr kinds [hold_fix_class $name]
    }
    puts "hold_fix: round $round: endpoints by class: [hold_fix_tally $kinds]"
    if {[llength $names] == 0} {
      break
    }
    set inserted 0
    set chosen [dict create]
    set shared 0
    set setup_bound 0
    set partial 0
    foreach name $names {
      set need 0.0
      if {[dict exists $fast $name]} {
        set need [expr {$margin - [dict get $fast $name]}]
      }
      if {[dict exists $slow $name]} {
        set need_slow [expr {($margin - [dict get $slow $name]) / $ratio}]
        if {$need_slow > $need} {
          set need $need_slow
        }
      }
      # the failing corner's path, and the first input on it with room
      set corner [expr {[dict exists $fast $name] ? "fast" : "slow"}]
      set best ""
      set best_cells {}
      set best_covered -1.0
      foreach pin [hold_fix_path_inputs $name $corner] {
        set room [expr {[hold_fix_setup_room $pin] - $reserve}]
        set cells [hold_fix_choice $need $room $menu]
        set covered 0.0
        foreach cell $cells {
          foreach entry $menu {
            if {[lindex $entry 0] eq $cell} {
              set covered [expr {$covered + [lindex $entry 1]}]
            }
          }
        }
        if {$covered > $best_covered} {
          set best $pin
          set best_cells $cells
          set best_covered $covered
        }
        if {$covered >= $need} {
          break
        }
      }
      if {[llength $best_cells] == 0} {
        incr setup_bound
        continue
      }
      if {$best_covered < $need} {
        incr partial
      }
      set key [get_full_name $best]
      if {[dict exists $chosen $key]} {
        incr shared
        continue
      }
      dict set chosen $key [list $best $best_cells [hold_fix_class $name]]
    }
    # one chain for each chosen pin
    dict for {key entry} $chosen {
      lassign $entry pin cells kind
      dict incr spent_cells $kind [llength $cells]
      foreach cell $cells {
        dict incr spent_area $kind [expr {round(1000 * [get_property [lindex [get_lib_cells */$cell] 0] area])}]
      }
      set hold_fix_pin($key) $pin
      set location [hold_fix_location $key]
      foreach cell $cells {
        incr serial
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location $location -buffer_name ${prefix}_${serial}_ -net_name ${prefix}_net_${serial}_
        incr inserted
      }
    }
    incr total $inserted
    puts "hold_fix: round $round: $inserted cells at [dict size $chosen] pins ($shared endpoints share one), $partial endpoints in part for setup, $setup_bound without setup room"
    if {$inserted == 0} {
      break
    }
    detailed_placement
    {*}$parasitics
  }
  puts "hold_fix: $total cells inserted in all; cells by class: [hold_fix_tally $spent_cells]"
  set areas [dict create]
  dict for {kind area} $spent_area {
    dict set areas $kind [format %.1f [expr {$area / 1000.0}]]
  }
  puts "hold_fix: area by class (um2): [hold_fix_tally $areas]"
  return $total
}
