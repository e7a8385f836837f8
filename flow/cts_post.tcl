set block [ord::get_db_block]

# the leaf nets of registers that hang on each root without a clock gate
proc root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "cts: no root above [$net getName]"
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [root_of $net] [list $x $y $net]
}

# A leaf buffer of the register tree is copied for each SRAM and placed below
# the SRAM's clock pin, so that the SRAM sees the registers' latency without
# the long wire of a shared leaf net.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set count 0
set sram_taps {}
set ::sram_clock_levels 2
foreach entry $::macro_clocks {
  lassign $entry inst root
  if {![dict exists $leaves $root]} {
    error "cts: no register on $root for [$inst getName]"
  }
  lassign [$inst getLocation] mx my
  set box [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getBBox]
  set px [expr {$mx + [$box xCenter]}]
  set py [expr {$my + [$box yCenter]}]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root] {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [[$leaf_driver findITerm A] getNet] eq "NULL"} {
    error "cts: no leaf buffer drives [$best getName]"
  }
  # The candidate taps, nearest the leaf first: the net that feeds the leaf
  # buffer (the SRAM's buffer then stands beside it), and the nets one and
  # two buffer levels above it. Three levels up reached the multiplexer's
  # output, the root of the group's tree, where three tile banks read 51 to
  # 54 ps of setup when timed alone and 12 to 15 ps once the other banks had
  # taken their taps (trial on run 28's placement). Each SRAM takes its tap below, from its
  # own measured hold and setup.
  set tap [[$leaf_driver findITerm A] getNet]
  set taps [list $tap]
  for {set level 1} {$level <= $::sram_clock_levels} {incr level} {
    set upper ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
      break
    }
    set tap [[$upper findITerm A] getNet]
    lappend taps $tap
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set bbox [$inst getBBox]
  if {[$bbox yMin] > [[$block getCoreArea] yMin] + $margin} {
    set y [expr {[$bbox yMin] - $margin}]
  } else {
    set y [expr {[$bbox yMax] + $margin}]
  }
  $buffer setLocation [expr {int($px)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $taps 0]
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts "cts: [$inst getName] beside [$leaf_driver getName], [expr {[llength $taps] - 1}] taps above it"
  lappend sram_taps [list $inst $buffer $taps]
  incr count
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]

# Each SRAM's clock tap, from its own hold and setup. The SRAM inputs need
# 50 ps of hold at every corner, and the SRAM's clock arrived 17 to 75 ps (FF)
# after its launching registers' with the tap one level above the leaf net
# for every macro (run 28's tree, placement parasitics), so that its inputs
# took 4,948 delay cells, 4.3 for each input. An earlier tap gives each of
# the macro's inputs hold at once and takes the same setup from them, but a
# tap far from the macro also loads its net with a long wire, which delays
# the registers below it too: on the first trial four tile banks read less
# hold two levels up than one. So each tap is timed, and each macro takes the
# one with the most hold among those at which the worst setup slack of its
# inputs stays at sram_setup_floor or more. The write data of the far tile banks had
# 56 to 92 ps (SS) at one level up and met setup after routing in run 28; the
# floor keeps that much. Read paths only gain from an earlier clock.
set sram_setup_floor 50.0
proc sram_tap_figures {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}
set figures [dict create]
set sram_chosen [dict create]
for {set level 0} {$level <= $::sram_clock_levels} {incr level} {
  foreach entry $sram_taps {
    lassign $entry inst buffer taps
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
  }
  estimate_parasitics -placement
  foreach entry $sram_taps {
    lassign $entry inst buffer taps
    if {$level < [llength $taps]} {
      dict set figures [$inst getName] $level [sram_tap_figures $inst]
    }
  }
}
foreach entry $sram_taps {
  lassign $entry inst buffer taps
  set chosen 0
  set best_setup -1e9
  dict for {level pair} [dict get $figures [$inst getName]] {
    lassign $pair setup hold
    puts [format "cts: %s tap %d levels above the leaf buffer: worst input setup %.1f ps, hold %.1f ps" \
            [$inst getName] $level $setup $hold]
  }
  set best_hold -1e9
  dict for {level pair} [dict get $figures [$inst getName]] {
    lassign $pair setup hold
    if {$setup >= $sram_setup_floor && $hold > $best_hold} {
      set chosen $level
      set best_hold $hold
    }
  }
  if {![dict exists [dict get $figures [$inst getName]] $chosen] ||
      [lindex [dict get $figures [$inst getName] $chosen] 0] < $sram_setup_floor} {
    # no tap keeps the floor: the one with the most setup
    dict for {level pair} [dict get $figures [$inst getName]] {
      if {[lindex $pair 0] > $best_setup} {
        set best_setup [lindex $pair 0]
        set chosen $level
      }
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $taps $chosen]
  puts "cts: [$inst getName] takes its clock $chosen levels above the leaf buffer, from [[lindex $taps $chosen] getName]"
  dict set sram_chosen [$inst getName] $chosen
}
estimate_parasitics -placement
# The taps were timed one level at a time for every macro at once, and macros
# share tap nets: the chosen set is timed again, and a macro whose inputs have
# fallen under the floor goes back to one level above the leaf buffer, the
# tap of release 1.0.1.
set moved_back 0
foreach entry $sram_taps {
  lassign $entry inst buffer taps
  lassign [sram_tap_figures $inst] setup hold
  puts [format "cts: %s on its chosen tap: worst input setup %.1f ps, hold %.1f ps" [$inst getName] $setup $hold]
  if {$setup < $sram_setup_floor && [dict get $sram_chosen [$inst getName]] != 1 && [llength $taps] > 1} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $taps 1]
    puts "cts: [$inst getName] back to one level above the leaf buffer"
    incr moved_back
  }
}
if {$moved_back} {
  estimate_parasitics -placement
  foreach entry $sram_taps {
    lassign $entry inst buffer taps
    lassign [sram_tap_figures $inst] setup hold
    puts [format "cts: %s on its last tap: worst input setup %.1f ps, hold %.1f ps" [$inst getName] $setup $hold]
  }
}

# the chains in the order of the built tree
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Setup repair on the built tree, ahead of the hold cells so that they see
# the repaired slack. After the ready bit the tree left 94 endpoints and
# 1.15 ns (run 19); at run 5's 17 ns the repair did not end a pass in 25
# minutes, which is why it was left out until now.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
# the tree as built, so that a repair can be tried again from it
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
# Hold: the resizer's repair ran for 10 to 15 minutes and then slowed to a
# few endpoints a minute inside its first pass (runs 9, 11 and 12), and
# neither its iteration nor its buffer limit stops it there. Delay cells go in
# by flow/hold_fix.tcl instead, on placement parasitics, keeping setup slack
# for the routed wires; the ECO stage repairs what routing changes.
source [file join [file dirname [info script]] hold_fix.tcl]
hold_fix_run $::env(CTS_HOLD_ROUNDS) $::env(CTS_HOLD_MARGIN) $::env(CTS_SETUP_RESERVE) $hold_fix_menu \
  {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect
