# The scan chains in the order of the built clock tree. Stitched after global
# placement in snake order, 9,220 of 12,549 chain links joined flops on
# different leaf nets of the tree, and 5,318 of those links came under 10 ps
# of hold slack at FF, against none of the 3,329 links between flops on one
# leaf (run 28's tree, placement parasitics): between two leaves, hold sees
# the skew of the two leaf buffers and the on-chip variation of the clock
# path that the two flops do not share.
#
# So each group's flops are ordered leaf by leaf here, with the groups and
# their four chains of equal length kept as the global placement stitched
# them:
#  - the AXI domain's flops stay after the core flops of group 0;
#  - the leaves under one clock gate (or under the multiplexer alone) follow
#    one another, and those blocks of leaves come in falling order of their
#    mean clock arrival, so that a link from one block into the next is
#    captured no later than it is launched;
#  - inside a block, the next leaf is the one nearest the last flop, with a
#    later clock arrival counted as extra distance;
#  - inside a leaf, the next flop is the nearest one, and the leaf's path is
#    then shortened by reversals (scan_order_two_opt).
# A synchronizer's second stage still follows its first.
source [file join [file dirname [file normalize [info script]]] scan_common.tcl]

# extra distance (um) for each ps by which the next leaf's clock arrives
# after the current one's (the flow sources this file inside a procedure)
set ::scan_order_skew_weight 2.0

proc scan_order_gate {net} {
  # the clock gate or multiplexer above a leaf net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# An open path through one leaf's flops, its first point fixed (where the
# chain comes from), shortened by reversing stretches of it while any
# reversal gains: the nearest-flop walk alone leaves long links at its end.
proc scan_order_two_opt {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 100} {incr pass} {
    set gained 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $path [expr {$i - 1}]] - ax ay
        lassign [lindex $path $i] - bx by
        lassign [lindex $path $j] - cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$j + 1 < $count} {
          lassign [lindex $path [expr {$j + 1}]] - dx dy
          set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
          set after [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before - 1e-6} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $path
}

proc scan_order_run {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  scan_collect

  # the early clock arrival (ps) at every register clock pin
  set arrival [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set value [get_property $pin arrival_min_rise]
    if {$value ne "" && $value ne "INF"} {
      dict set arrival [file dirname [get_full_name $pin]] $value
    }
  }

  set orders {}
  set cross_leaf 0
  set cross_gate 0
  foreach group {0 1 2 3} {
    # leaves by domain and gate: {domain gate} -> leaves, leaf -> flops
    set tree [dict create]
    set leaf_arrival [dict create]
    foreach inst [lindex $::scan_flops $group] {
      set name [$inst getName]
      if {[dict exists $::scan_followers $name]} continue
      set net [[$inst findITerm CLK] getNet]
      set leaf [$net getName]
      set domain [dict exists $::scan_axi_domain $name]
      set gate [scan_order_gate $net]
      dict lappend tree [list $domain $gate] $leaf
      set sta_name [string map {\\ ""} $name]
      if {![dict exists $arrival $sta_name]} {
        error "scan order: no clock arrival at $sta_name/CLK"
      }
      dict lappend leaf_arrival $leaf [dict get $arrival $sta_name]
      lassign [$inst getLocation] x y
      dict lappend leaf_flops $leaf [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set mean [dict create]
    dict for {leaf values} $leaf_arrival {
      set sum 0.0
      foreach v $values {
        set sum [expr {$sum + $v}]
      }
      dict set mean $leaf [expr {$sum / [llength $values]}]
    }

    set order {}
    set position {}
    foreach domain {0 1} {
      # blocks of leaves in falling order of mean arrival
      set blocks {}
      dict for {key leaves} $tree {
        lassign $key block_domain gate
        if {$block_domain != $domain} continue
        set leaves [lsort -unique $leaves]
        set sum 0.0
        set count 0
        foreach leaf $leaves {
          set n [llength [dict get $leaf_flops $leaf]]
          set sum [expr {$sum + [dict get $mean $leaf] * $n}]
          incr count $n
        }
        lappend blocks [list $gate [expr {$sum / $count}] $leaves]
      }
      set blocks [lsort -real -decreasing -index 1 $blocks]
      foreach entry $blocks {
        lassign $entry gate block_mean leaves
        if {[llength $order]} {
          incr cross_gate
        }
        set left $leaves
        set current_arrival [expr {[llength $position] ? [lindex $position 2] : 1e9}]
        while {[llength $left]} {
          # the next leaf: nearest flop, a later arrival counted as distance
          set best ""
          set best_cost 1e18
          foreach leaf $left {
            set late [expr {max(0.0, [dict get $mean $leaf] - $current_arrival)}]
            set near 1e18
            if {[llength $position]} {
              foreach flop [dict get $leaf_flops $leaf] {
                set d [expr {abs([lindex $flop 1] - [lindex $position 0]) + abs([lindex $flop 2] - [lindex $position 1])}]
                if {$d < $near} {
                  set near $d
                }
              }
            } else {
              set near 0.0
            }
            set cost [expr {$near + $::scan_order_skew_weight * $late}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best $leaf
            }
          }
          set left [lsearch -all -inline -not -exact $left $best]
          if {[llength $order]} {
            incr cross_leaf
          }
          # the leaf's flops, nearest first
          set flops [dict get $leaf_flops $best]
          if {![llength $position]} {
            # a chain group starts at its lowest, leftmost flop
            set flops [lsort -real -index 1 [lsort -real -index 2 $flops]]
            set position [list [lindex $flops 0 1] [lindex $flops 0 2] 0.0]
          }
          set path [list [list {} [lindex $position 0] [lindex $position 1]]]
          while {[llength $flops]} {
            set pick 0
            set near 1e18
            set i 0
            set last [lindex $path end]
            foreach flop $flops {
              set d [expr {abs([lindex $flop 1] - [lindex $last 1]) + abs([lindex $flop 2] - [lindex $last 2])}]
              if {$d < $near} {
                set near $d
                set pick $i
              }
              incr i
            }
            lappend path [lindex $flops $pick]
            set flops [lreplace $flops $pick $pick]
          }
          foreach flop [lrange [scan_order_two_opt $path] 1 end] {
            lappend order [lindex $flop 0]
            set position [list [lindex $flop 1] [lindex $flop 2] [dict get $mean $best]]
          }
          set current_arrival [dict get $mean $best]
        }
      }
    }
    unset -nocomplain leaf_flops
    lappend orders $order
  }
  puts "scan order: $cross_leaf links from one leaf net to another, $cross_gate from one clock gate or multiplexer to another (cuts between chains not counted off)"
  scan_stitch $orders $::env(RESULTS_DIR)/scan_chains.txt
}
scan_order_run
