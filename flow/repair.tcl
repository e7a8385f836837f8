proc repair_report {stage label} {
  foreach {corner delay} {slow max slow min fast min} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    set worst 0.0
    foreach end $ends {
      set slack [$end slack]
      set total [expr {$total + $slack}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    puts [format "%s: %s: %s %s: %d failing endpoints, worst %.1f ps, total %.2f ns" \
            $stage $label $corner $delay [llength $ends] [expr {$worst * 1e12}] [expr {$total * 1e9}]]
  }
}

# A buffer between each signal port and the logic it meets: a port whose net
# has anything but one buffer (or a tie cell, or nothing) on it gets one,
# placed at the port. Returns the number inserted.
proc repair_port_buffers {stage cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  # clock ports are the trees' business
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || [llength [$net getBTerms]] != 1} {
      continue
    }
    if {[llength $iterms] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[regexp {^(BUF|HB|TIEHI|TIELO)} [$master getName]]} {
        continue
      }
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    # on an input the buffer takes every load of the port's net; on an
    # output it drives the port alone
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer_${tag} -net_name port_buffer_net_${tag}
    incr count
  }
  puts "$stage: $count port buffers"
  return $count
}

# Setup by threshold swap: every logic cell on a path that fails setup at
# the slow corner takes its SLVT twin. The twins' layouts differ only in the
# threshold layer (the kit's LEFs), so the swap needs no new placement and
# no new wires, and the extracted parasitics stand. Launching flops swap too;
# clock gates, latches and macros keep their cells. On run 16's routed block
# four rounds (flops left out) took setup at SS from 3,138 failing endpoints
# and -154.77 ns to 4 and -0.15 ns in 264 s, with 2,957 cells swapped; the
# worst, -121.5 ps, ends at a clock-gate enable. Returns the number swapped.
proc repair_vt_swap {stage rounds {flops 1} {margin 0} {hold_guard ""}} {
  set swapped 0
  set guarded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      # The path lists its pins from the endpoint back to the clock source
      # (read on run 25's routed database), so the walk stops at the
      # launching register: a clock buffer taken to SLVT would move the
      # latency of every register below it. The endpoint's own cell keeps
      # its master.
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[get_property $pin is_port]} {
          break
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set launch [expr {[get_property $pin direction] eq "output" && [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]}]
        if {$launch && !$flops} {
          break
        }
        if {[regexp {^(DHL|DLL|ICG|fakeram)} $master]} {
          if {$launch} {
            break
          }
          continue
        }
        # Hold delay cells keep their threshold: with a margin of 15 ps the
        # swaps took the hold repair's cells on port paths to SLVT and left
        # 22 endpoints at up to -26.1 ps of hold at FF (trial on run 36's
        # tree).
        if {[repair_delay_cell [get_full_name $inst] $master]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
          continue
        }
        dict set cells [get_full_name $inst] ${base}SL
        if {$launch} {
          break
        }
      }
    }
    # With a hold guard (ps), a cell whose output carries a path under that
    # much hold slack keeps its threshold: run 37's 700 swaps within 15 ps
    # left g_bank[0]'s wd_in[40] from row_colour[40] at -4.25 ps of hold at
    # FF on the global route (func SDC), after the hold repair had taken
    # every endpoint over 10 ps. The guard reads hold slack only after the
    # walk, since a hold query in the walk updates the timing and leaves the
    # walk's paths empty (a trial stopped on "invalid command name NULL").
    if {$hold_guard ne ""} {
      foreach name [dict keys $cells] {
        if {[repair_hold_under [get_cells $name] $hold_guard]} {
          dict unset cells $name
          incr guarded
        }
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    dict for {name twin} $cells {
      set lib_cell [get_lib_cells -quiet */$twin]
      if {[llength $lib_cell] == 0} {
        continue
      }
      replace_cell [get_cells $name] [lindex $lib_cell 0]
      incr swapped
    }
    repair_report $stage "after threshold swap round $round ([dict size $cells] cells)"
  }
  puts "$stage: $swapped cells swapped to SLVT, $guarded kept for hold"
  return $swapped
}

# Clock leaves: every driver of register clock pins (the SRAM macros' clock
# pins left out) whose pins read a slew over the target (ps, the worst of
# the session's corners) takes the given cell, when it is a buffer. Returns
# the number replaced.
proc repair_clock_leaves {stage target cell} {
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    error "$stage: no cell $cell"
  }
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $target} {
      continue
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_cells -of_objects $other]
        set name [get_full_name $driver]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
  }
  set count 0
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^BUF} $master] || $master eq $cell} {
      puts [format "%s: clock leaf %s (%s) at %.1f ps left" $stage $name $master $slew]
      continue
    }
    replace_cell [get_cells $name] $lib_cell
    puts [format "%s: clock leaf %s from %s to %s at %.1f ps" $stage $name $master $cell $slew]
    incr count
  }
  puts "$stage: $count clock leaves replaced"
  return $count
}

# whether any output of an instance carries a path under the hold slack (ps)
proc repair_hold_under {inst limit} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold ne "INF" && $hold < $limit} {
      return 1
    }
  }
  return 0
}

# whether an instance is a hold delay cell: an HB cell, or a cell that the
# hold repairs named (hold_fix.tcl's prefixes and the ECO's, with the
# serial that insert_buffer appends)
proc repair_delay_cell {name master} {
  return [expr {[regexp {^HB} $master] || [regexp {^(hold_fix|grt_hold|eco_hold)_[0-9]+_[0-9]*$} $name]}]
}

# the cell's name without its threshold suffix
proc repair_base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}


# A register that launches a path failing setup, or within the margin (ps) of
# failing, and whose output also feeds
# the next flop's scan input, gets a buffer at its output for that scan input
# alone, so that the functional net no longer carries the chain's wire: the
# worst path at global route of the 540-row floorplan (trial 1) left
# u_back.u_window.g_entry[42].parity_q with 15.8 fF on QN, 134.8 ps to its
# output, and a 29 um link to the next flop's SI. Returns the number inserted.
# The margin covers the last global route of the stage: paths that met setup
# after the threshold swaps came back at -42.9 ps once the changed nets were
# routed again (trial 1 with isolation at a margin of 0, entry 38's parity).
proc repair_scan_isolation {stage cell margin} {
  set count 0
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set name [get_full_name $start]
    if {[dict exists $seen $name] || ![string match */QN $name]} {
      continue
    }
    dict set seen $name 1
    set links {}
    foreach load [get_pins -of_objects [get_nets -of_objects $start] -filter "direction == input"] {
      if {[string match */SI [get_full_name $load]]} {
        lappend links $load
      }
    }
    if {![llength $links]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $start]
    lassign [[$iterm getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $links \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_isolation_${count}_ -net_name scan_isolation_net_${count}_
    incr count
  }
  puts "$stage: $count scan links moved off failing launch nets"
  return $count
}
