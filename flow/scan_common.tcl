# Procedures shared by the chain stitching after global placement
# (flow/scan_chains.tcl) and the chain order after the clock tree
# (flow/scan_order.tcl). Four chains a group; every SDFH inverts from SI to
# QN, and the AND gate in front of each scan_out does not invert.

proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the group of a flop is the clock multiplexer that its clock comes from;
# 4 stands for the AXI multiplexer
proc scan_clock_group {net} {
  set name [$net getName]
  if {[info exists ::scan_group_of_net($name)]} {
    return $::scan_group_of_net($name)
  }
  set group -1
  set driver [scan_driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[regexp {g_clock\\?\[(\d)\\?\]\.u_core_mux\.u_mux$} $inst_name -> group]} {
    } elseif {[string match *u_axi_mux.u_mux $inst_name]} {
      set group 4
    } else {
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set group [scan_clock_group [$input getNet]]
          break
        }
      }
    }
  }
  set ::scan_group_of_net($name) $group
  return $group
}

# the flop that a synchronizer's first stage feeds, through inverters
proc scan_next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "scan: no second stage found after [$flop getName]"
}

# Sets ::scan_flops (a list of four lists of flops, one a group; the AXI
# domain's flops are in group 0), ::scan_axi_domain (name -> 1), ::scan_follows
# (first stage name -> second stage) and ::scan_followers (second stage
# name -> 1). A synchronizer's second stage follows its first in the chain, so
# that the first stage feeds no other flop.
proc scan_collect {} {
  array unset ::scan_group_of_net
  set block [ord::get_db_block]
  set ::scan_flops {{} {} {} {}}
  set ::scan_axi_domain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set group [scan_clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
      error "scan: no group clock reaches [$inst getName]"
    }
    if {$group == 4} {
      dict set ::scan_axi_domain [$inst getName] 1
      set group 0
    }
    lset ::scan_flops $group [linsert [lindex $::scan_flops $group] end $inst]
  }
  set ::scan_follows [dict create]
  foreach group {0 1 2 3} {
    foreach inst [lindex $::scan_flops $group] {
      if {[string match *sync_stage1_q* [$inst getName]]} {
        dict set ::scan_follows [$inst getName] [scan_next_stage $inst]
      }
    }
  }
  set ::scan_followers [dict create]
  dict for {first second} $::scan_follows {
    dict set ::scan_followers [$second getName] 1
  }
}

# Stitches each group's order (flops without the second stages, which are put
# in after their first) into four chains of equal length, and writes the chain
# description to path. A chain that was stitched before keeps its scan_out
# gate, which moves to the new last flop.
proc scan_stitch {orders path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set description [open $path w]
  puts $description "# chain INDEX group GROUP length N inversions N parity N%2 scan_in PORT scan_out PORT, then one line a flop: INDEX POSITION INSTANCE"
  set lines {}
  foreach group {0 1 2 3} {
    set order {}
    foreach inst [lindex $orders $group] {
      lappend order $inst
      if {[dict exists $::scan_follows [$inst getName]]} {
        lappend order [dict get $::scan_follows [$inst getName]]
      }
    }
    if {[llength $order] != [llength [lindex $::scan_flops $group]]} {
      error "scan: group $group orders [llength $order] of [llength [lindex $::scan_flops $group]] flops"
    }

    # four chains of equal length; a cut never falls between a first and a second stage
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < 4} {incr chain} {
      set end [expr {($total * ($chain + 1)) / 4}]
      while {$end < $total && $end > 0 && [dict exists $::scan_follows [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
      }
      set members [lrange $order $start [expr {$end - 1}]]
      set start $end
      set index [expr {4 * $group + $chain}]
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]

      # scan_in to the first SI, QN to the next SI, the last QN to scan_out
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
      }
      foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
      }

      # scan_out is held low outside test mode, as in the RTL, so that a chain
      # that ends on a register without reset drives no unknown value
      lassign [[lindex $members end] getLocation] x y
      set gate [$block findInst "scan_out_gate_$index"]
      if {$gate ne "NULL"} {
        set input [$gate findITerm A]
        $input disconnect
        $input connect $net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      } else {
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $gated
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $gated
        if {$old ne "NULL" && ![llength [$old getBTerms]]} {
          foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
              odb::dbInst_destroy $tie
            }
          }
          if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
          }
        }
      }

      set length [llength $members]
      lappend lines "chain $index group $group length $length inversions $length parity [expr {$length % 2}] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
      set position 0
      foreach inst $members {
        lappend lines "$index $position [$inst getName]"
        incr position
      }
      puts "scan: chain $index, group $group, $length flops"
    }
  }
  puts $description [join $lines "\n"]
  close $description
}
