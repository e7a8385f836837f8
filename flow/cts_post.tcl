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
set ::sram_clock_levels 1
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
  # The SRAM inputs need 50 ps of hold at every corner, and the SRAM writes
  # had 82 ps of setup to spare after the tree of run 9: the SRAM's clock is
  # taken one buffer level above the registers' leaf net, so that it arrives
  # about 30 ps (slow corner) before theirs. Two levels reached the root of
  # the smaller trees, up to 95 ps early.
  set tap [[$leaf_driver findITerm A] getNet]
  set leaf_tap $tap
  for {set level 0} {$level < $::sram_clock_levels} {incr level} {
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
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts "cts: [$inst getName] clocked from [$tap getName], $level levels above [$leaf_driver getName]"
  lappend sram_taps [list $inst $buffer $leaf_tap]
  incr count
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]

# An SRAM whose inputs are short of setup with the early clock takes its clock
# beside the registers' leaf buffers instead. The far tile banks missed by up
# to 75 ps at their write data after the tree and hold repair of run 18, while
# the early clock had left them 35 ps or more of hold at FF.
set sram_setup_floor 30.0
foreach entry $sram_taps {
  lassign $entry inst buffer leaf_tap
  set name [string map {\\ ""} [$inst getName]]
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $sram_setup_floor} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $leaf_tap
    puts [format "cts: %s clocked beside the leaf buffers, %.1f ps of setup at its inputs with the early clock" $name $worst]
  }
}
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
hold_fix_run 4 $::env(CTS_HOLD_MARGIN) $::env(CTS_SETUP_RESERVE) $hold_fix_menu \
  {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect
