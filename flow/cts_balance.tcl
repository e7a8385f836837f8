# The tree builder balances the four core-clock multiplexers (one for each
# scan group) only coarsely: on the tree of run 9, at the slow corner, the
# registers behind groups 2 and 3 were clocked 45 and 55 ps before those of
# groups 0 and 1, which cost 118 ps on paths between them. Here each group's
# mean register latency is measured at the slow corner and the early groups
# get delay buffers in front of their multiplexer's functional clock input.
# Only the functional clock is delayed; the scan clocks enter by the other leg.

set balance_buffer BUFx24_ASAP7_75t_L
# a BUFx24 driving the next one, at the slow corner (delay buffers of run 9)
set balance_step 24.0e-12
set balance_threshold 12.0e-12

# the core-clock multiplexer above a register, through buffers, inverters and clock gates
proc balance_mux_of {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[info exists ::balance_net_mux([$net getName])]} {
      return $::balance_net_mux([$net getName])
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {g_clock\\?\[([0-9]+)\\?\]\.u_core_mux\.u_mux$} $name -> group]} {
      set ::balance_net_mux([$net getName]) $group
      return $group
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set pin [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set pin [$driver findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# mean capture latency of each group's registers at the slow corner
proc balance_latencies {} {
  set block [ord::get_db_block]
  array unset ::balance_net_mux
  set sums [dict create]
  set counts [dict create]
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    if {![regexp {^(.*)/(D|SI)$} [get_full_name [$end pin]] -> name]} {
      continue
    }
    set name [string map {"\[" "\\\[" "\]" "\\\]"} [string map {\\ ""} $name]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set group [balance_mux_of $inst]
    if {$group eq ""} {
      continue
    }
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [$end target_clk_delay]}]
  }
  set means [dict create]
  foreach group [lsort [dict keys $counts]] {
    set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
    dict set means $group $mean
    puts [format "cts_balance: group %s %5d registers, mean latency %.1f ps at the slow corner" \
            $group [dict get $counts $group] [expr {$mean * 1e12}]]
  }
  if {[dict size $means] != 4} {
    error "cts_balance: found [dict size $means] core-clock groups, not 4"
  }
  return $means
}

set means [balance_latencies]
set target 0.0
dict for {group mean} $means {
  if {$mean > $target} {
    set target $mean
  }
}
set block [ord::get_db_block]
set inserted 0
dict for {group mean} $means {
  set deficit [expr {$target - $mean}]
  if {$deficit < $balance_threshold} {
    continue
  }
  set count [expr {int(round($deficit / $balance_step))}]
  set mux [$block findInst "g_clock\\\[$group\\\].u_core_mux.u_mux"]
  if {$mux eq "NULL"} {
    error "cts_balance: no multiplexer for group $group"
  }
  lassign [$mux getLocation] x y
  set units [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set pin [$mux findITerm A1]
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$pin getNet] getName]] \
      -load_pins [get_pins "[$mux getName]/A1"] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name "balance_g${group}_$i" -net_name "balance_g${group}_$i"
    [[$mux findITerm A1] getNet] setSigType CLOCK
    incr inserted
  }
  puts [format "cts_balance: group %s was %.1f ps early: %d buffers before its multiplexer" \
          $group [expr {$deficit * 1e12}] $count]
}
if {$inserted > 0} {
  estimate_parasitics -placement
  balance_latencies
}
