# ECO on the routed database, timed on its extracted wires in every mode at
# every corner as sign-off times it (flow/eco_timing.tcl): threshold swaps,
# which keep every wire, on the paths that fail or come within ECO_VT_MARGIN
# of failing setup, on the drivers of pins over the slew target and on the
# drivers of register clock pins over the clock slew target, round by round.
# What the swaps leave, a wire pass mends (ECO_WIRE_PASSES of them at most):
# delay cells at the endpoints under the hold margin in any mode at any
# corner, the loads of a net over the slew target whose driver is already
# SLVT split over new buffers, a larger clock driver where an SLVT one still
# leaves clock pins over their target, and setup by cell sizing. The cells
# are legalised with every unchanged cell locked, the nets that they touch
# lose their wires, and the global route is redone incrementally; the
# detailed router then runs in a session of its own (flow/eco_route.tcl),
# and this script runs again on its database in a new session, as the next
# pass (ECO_PASS), to extract, time and swap once more. The last pass fills.
# Reads ECO_DB_IN (the detailed router's database, without fill) and writes
# ECO_DB_OUT, which the final stage reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] hold_fix.tcl]
source [file join [file dirname [file normalize [info script]]] repair.tcl]
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# the built trees' latencies, for the setup room of each repair
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set work [file dirname $::env(ECO_DB_OUT)]
set eco_dir [file dirname [file normalize [info script]]]
set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_reserve $::env(ECO_SETUP_RESERVE)
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
puts "eco: pass $eco_pass on $::env(ECO_DB_IN)"

# standard cells whose place and base master are as before
proc eco_lock {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [repair_base_master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  return $count
}

proc eco_unlock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The routed wires are extracted by a second session, since extraction here
# would drop the router's patches (min-area fills) from the database that this
# stage writes.
set spef_before $work/eco_pass${eco_pass}.spef
set ::env(ECO_SPEF_OUT) $spef_before
exec openroad -exit -no_init -no_splash [file join $eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $spef_before
# this session's own view: the flow's SDC, both corners loaded at once
repair_report eco "pass $eco_pass, routed, extracted, flow SDC"

# what each instance is before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [repair_base_master [[$inst getMaster] getName]]]
}

# The database timed in every mode at every corner as sign-off times it
# (flow/eco_timing.tcl), ECO_TIMING_JOBS sessions side by side. Returns a
# dict: rows (mode corner setup hold failing_setup failing_hold), swaps (cell
# -> why), holds (pin -> {mode corner slack} ...), slews (pin -> driver) and
# clocks (pin -> {slew driver}).
proc eco_time {db label} {
  global work eco_dir
  set dir $work/eco_timing
  file mkdir $dir
  set ::env(ECO_TIMING_DB) $db
  set ::env(ECO_TIMING_SPEF) $::env(ECO_SPEF_OUT)
  set jobs {}
  foreach mode $::env(ECO_TIMING_MODES) {
    foreach corner $::env(ECO_TIMING_CORNERS) {
      file delete $dir/${mode}_$corner.tsv
      lappend jobs "$mode $corner"
    }
  }
  set session "ECO_TIMING_MODE=\$0 ECO_TIMING_CORNER=\$1 ECO_TIMING_OUT=$dir/\$0_\$1.tsv\
    openroad -exit -no_init -no_splash [file join $eco_dir eco_timing.tcl] > $dir/\$0_\$1.log 2>&1\
    || { echo eco timing: \$0 \$1 failed, see $dir/\$0_\$1.log >&2; exit 255; }"
  set start [clock seconds]
  exec xargs -P $::env(ECO_TIMING_JOBS) -L 1 sh -c $session << [join $jobs \n] >@ stdout
  set rows {}
  set swaps [dict create]
  set holds [dict create]
  set slews [dict create]
  set clocks [dict create]
  foreach job $jobs {
    lassign $job mode corner
    set file $dir/${mode}_$corner.tsv
    if {![file exists $file]} {
      error "eco timing: $mode $corner wrote no $file"
    }
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {[lindex $lines end] ne "end"} {
      error "eco timing: $file ends early"
    }
    foreach line [lrange $lines 0 end-1] {
      set words [split $line \t]
      switch [lindex $words 0] {
        worst { lappend rows [lrange $words 1 end] }
        swap { dict set swaps [lindex $words 1] [lindex $words 2] }
        hold { dict lappend holds [lindex $words 1] [list $mode $corner [lindex $words 2]] }
        slew { dict set slews [lindex $words 1] [lindex $words 2] }
        clock {
          lassign [lrange $words 1 end] pin slew driver
          if {![dict exists $clocks $pin] || $slew > [lindex [dict get $clocks $pin] 0]} {
            dict set clocks $pin [list $slew $driver]
          }
        }
        default { error "eco timing: unread line in $file: $line" }
      }
    }
  }
  if {[llength $rows] != [llength $jobs]} {
    error "eco timing: [llength $rows] results for [llength $jobs] modes and corners"
  }
  puts "eco: $label: timed as sign-off times it in [expr {[clock seconds] - $start}] s"
  foreach row $rows {
    lassign $row mode corner setup hold failing_setup failing_hold
    puts [format "eco: %s: %-8s %-3s setup %8.2f ps (%d failing), hold %8.2f ps (%d failing)" \
            $label $mode $corner $setup $failing_setup $hold $failing_hold]
  }
  puts "eco: $label: [dict size $holds] endpoints under $::env(ECO_HOLD_MARGIN) ps of hold,\
    [dict size $slews] pins over $::env(ECO_SLEW_TARGET) ps of slew,\
    [dict size $clocks] clock pins over $::env(ECO_CLOCK_SLEW_TARGET) ps"
  return [dict create rows $rows swaps $swaps holds $holds slews $slews clocks $clocks]
}

# the SLVT twin of each named cell; returns how many were swapped
proc eco_swap_to_slvt {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
      continue
    }
    set lib_cell [get_lib_cells -quiet */${base}SL]
    if {[llength $lib_cell] > 0} {
      replace_cell [get_cells $name] [lindex $lib_cell 0]
      incr count
    }
  }
  return $count
}

# Threshold swaps, which keep every wire: the logic cells on setup paths
# under ECO_VT_MARGIN ps in any mode at any corner (with the launching
# register where the path fails), the drivers of pins over ECO_SLEW_TARGET ps
# and the drivers of register clock pins over ECO_CLOCK_SLEW_TARGET, each
# round on the database as the last round left it, until a round finds none
# or ECO_VT_ROUNDS rounds have swapped.
set timed_db $work/eco_timed.odb
for {set round 0} {1} {incr round} {
  write_db $timed_db
  set timing [eco_time $timed_db "pass $eco_pass, round $round"]
  set swaps [dict get $timing swaps]
  set why [dict create]
  dict for {name reason} $swaps {
    dict incr why $reason
  }
  puts "eco: pass $eco_pass, round $round: [dict size $swaps] cells to swap ([join [lmap {k v} $why {list $k $v}] {, }])"
  if {[dict size $swaps] == 0 || $round == $::env(ECO_VT_ROUNDS)} {
    break
  }
  puts "eco: pass $eco_pass, round $round: [eco_swap_to_slvt [dict keys $swaps]] cells swapped to SLVT"
}
file delete $timed_db

proc eco_write_timing {file timing} {
  set report [open $file w]
  puts $report "# The ECO's last timing of its database, each mode at each corner in a session of"
  puts $report "# its own as sign-off times it (flow/eco_timing.tcl); written by flow/eco.tcl."
  puts $report "# mode corner setup_ps hold_ps failing_setup failing_hold"
  foreach row [dict get $timing rows] {
    puts $report [join $row \t]
  }
  puts $report "# cells left under the margin or the slew targets: [dict size [dict get $timing swaps]]"
  puts $report "# endpoints under the hold margin: [dict size [dict get $timing holds]]"
  close $report
}

# pin or port of a name that another session printed, as {object is_port};
# the reports print bus bits without the escapes that the names keep
proc eco_find_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} {
      return [list $pin 0]
    }
    set pin [get_ports -quiet $candidate]
    if {[llength $pin] == 1} {
      return [list $pin 1]
    }
  }
  error "eco: pin $name of the timing sessions not found"
}

proc eco_cell {name} {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    error "eco: no cell $name"
  }
  unset_dont_use [get_lib_cells */$name]
  return $cell
}

proc eco_pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach object [sta::sta_to_db_pin $pin] {
    if {[string match *dbITerm $object]} {
      set box [$object getBBox]
      return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
  error "eco: no location for [get_full_name $pin]"
}

# The loads split into groups of at most ECO_SPLIT_LOADS by halving the set
# along the longer side of its box, nearest first.
proc eco_split_groups {pins} {
  if {[llength $pins] <= $::env(ECO_SPLIT_LOADS)} {
    return [list $pins]
  }
  set points {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [eco_pin_location $pin] x y
    lappend points [list $pin $x $y]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
            [eco_split_groups [lrange $sorted $half end]]]
}

proc eco_centre {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [eco_pin_location $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# The wire pass on the last timing: returns the number of cells put in,
# resized or split off.
proc eco_wire_fix {timing} {
  global eco_margin eco_reserve hold_fix_menu
  set serial 0
  set changes 0
  # larger clock drivers, where an SLVT driver still leaves clock pins over
  # the target
  set upsize [dict create]
  foreach pair $::env(ECO_CLOCK_UPSIZE) {
    lassign [split $pair :] from to
    dict set upsize $from $to
  }
  set resized [dict create]
  dict for {pin entry} [dict get $timing clocks] {
    lassign $entry slew driver
    set master [get_property [get_cells $driver] ref_name]
    if {[dict exists $resized $driver]} {
      continue
    }
    if {![dict exists $upsize $master]} {
      puts "eco: clock pin $pin at $slew ps: its driver $driver ($master) has no larger cell in ECO_CLOCK_UPSIZE"
      continue
    }
    replace_cell [get_cells $driver] [eco_cell [dict get $upsize $master]]
    dict set resized $driver 1
    puts "eco: clock pin $pin at $slew ps: $driver from $master to [dict get $upsize $master]"
    incr changes
  }
  # setup by sizing on the extracted wires; no buffers and no pin swaps,
  # which the wire bookkeeping below would not see
  set worst_setup 0.0
  foreach row [dict get $timing rows] {
    set worst_setup [expr {min($worst_setup, [lindex $row 2])}]
  }
  if {$worst_setup < 0 && $::env(ECO_SETUP_PASSES) > 0} {
    set start [clock seconds]
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -max_passes $::env(ECO_SETUP_PASSES)
    puts "eco: setup repair by sizing took [expr {[clock seconds] - $start}] s"
    repair_report eco "extracted, after the setup repair by sizing"
  }
  # nets over the slew target whose driver is SLVT already: the loads split
  # over new buffers, where their setup room allows the buffer's delay
  set nets [dict create]
  dict for {pin driver} [dict get $timing slews] {
    if {$driver ne "-" && [regexp {_ASAP7_75t_SL$} [get_property [get_cells $driver] ref_name]]} {
      lassign [eco_find_pin $pin] object port
      set net [expr {$port ? [get_nets [get_full_name $object]] : [get_nets -of_objects $object]}]
      dict set nets [get_full_name $net] $net
    }
  }
  eco_cell $::env(ECO_SPLIT_CELL)
  dict for {name net} $nets {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set room 1e6
    foreach load $loads {
      set room [expr {min($room, [hold_fix_setup_room $load])}]
    }
    if {$room - $eco_reserve < $::env(ECO_SPLIT_DELAY)} {
      puts [format "eco: net %s (%d loads) left: %.1f ps of setup room" $name [llength $loads] $room]
      continue
    }
    set groups [eco_split_groups $loads]
    foreach group $groups {
      incr serial
      insert_buffer -buffer_cell $::env(ECO_SPLIT_CELL) -load_pins $group -location [eco_centre $group] \
        -buffer_name eco_split_${serial}_ -net_name eco_split_net_${serial}_
      incr changes
    }
    puts [format "eco: net %s: %d loads split over %d buffers (%.1f ps of setup room)" \
            $name [llength $loads] [llength $groups] $room]
  }
  # delay cells for hold, the need counted at the fast corner: a slow
  # corner's need counts at the ratio of the menu's delays, a typical one as
  # a fast one
  set menu {}
  foreach entry $hold_fix_menu {
    set cell [eco_cell [lindex $entry 0]]
    lappend menu [list {*}[lrange $entry 0 2] [get_property $cell area]]
  }
  set ratio [expr {[lindex $menu end 2] / [lindex $menu end 1]}]
  set inserted 0
  set short 0
  set kinds [dict create]
  dict for {name entries} [dict get $timing holds] {
    set need 0.0
    set worst 1e6
    foreach entry $entries {
      lassign $entry mode corner slack
      set worst [expr {min($worst, $slack)}]
      set scale [expr {$corner eq "ss" ? $ratio : 1.0}]
      set need [expr {max($need, ($eco_margin - $slack) / $scale)}]
    }
    lassign [eco_find_pin $name] pin port
    set kind [expr {[string match */SI $name] ? "scan_in" : "pin"}]
    if {$port || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      # An output port, or an SRAM pin, where a delay cell would stand
      # outside the keep-out and drive the wire across it (run 18): the
      # cells go in front of the input of the buffer that drives it.
      set kind [expr {$port ? "port" : "sram"}]
      set net [expr {$port ? [get_nets [get_full_name $pin]] : [get_nets -of_objects $pin]}]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set inputs {}
      if {[llength $driver] == 1} {
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      }
      if {[llength $inputs] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set pin [lindex $inputs 0]
      } else {
        puts [format "eco: hold at %s (%.2f ps) left: no buffer drives it" $name $worst]
        incr short
        continue
      }
    }
    set room [hold_fix_setup_room $pin]
    set cells [hold_fix_choice $need [expr {$room - $eco_reserve}] $menu]
    if {[llength $cells] == 0} {
      puts [format "eco: hold at %s (%.2f ps) left: %.1f ps of setup room" $name $worst $room]
      incr short
      continue
    }
    set location [eco_pin_location $pin]
    foreach cell $cells {
      incr serial
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name eco_hold_${serial}_ -net_name eco_hold_net_${serial}_
      incr inserted
      incr changes
    }
    dict incr kinds $kind
  }
  puts "eco: hold: $inserted delay cells at [dict size [dict get $timing holds]] endpoints\
    ([join [lmap {k v} $kinds {list $k $v}] {, }]), $short left (no setup room, or no buffer in front of a port or SRAM pin)"
  return $changes
}

# The router in a session of its own on the written database (run 34: after
# a stop part way, a second call in one session routed the whole block
# again). Returns the routed database, or the pins that DRT-1231 named.
proc eco_route_session {db attempt} {
  global work eco_dir eco_pass
  set log $work/eco_route_p${eco_pass}_$attempt.log
  set out $work/eco_routed_p$eco_pass.odb
  file delete $out
  set command "set -o pipefail; ECO_ROUTE_DB_IN=$db ECO_ROUTE_DB_OUT=$out\
    openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) [file join $eco_dir eco_route.tcl] 2>&1 | tee $log"
  set start [clock seconds]
  set failed [catch {exec bash -c $command >@ stdout 2>@ stderr} message]
  puts "eco: router session $attempt took [expr {[clock seconds] - $start}] s"
  if {!$failed && [file exists $out]} {
    return [list routed $out]
  }
  set in [open $log]
  set text [read $in]
  close $in
  set pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "eco: router session $attempt failed ($message), see $log"
  }
  return [list pins $pins]
}

# the instances that DRT-1231 named lose the wires of all their nets
proc eco_drop_named {pins} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach pin [lsort -unique $pins] {
    regsub {/[^/]+$} $pin {} word
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $word]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $word, which the database does not hold"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  return $destroyed
}

set needs 0
set changed 0
if {$eco_pass <= $::env(ECO_WIRE_PASSES)} {
  set worst_setup 0.0
  foreach row [dict get $timing rows] {
    set worst_setup [expr {min($worst_setup, [lindex $row 2])}]
  }
  set needs [expr {[dict size [dict get $timing holds]] + [dict size [dict get $timing slews]] \
                     + [dict size [dict get $timing clocks]] + ($worst_setup < 0)}]
}
if {$needs == 0} {
  eco_write_timing $::env(REPORTS_DIR)/5_3_eco_timing.txt $timing
} else {
  eco_write_timing $::env(REPORTS_DIR)/5_3_eco_timing_pass$eco_pass.txt $timing
  remove_fillers
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route -allow_congestion
  global_route -start_incremental
  # The placer must hold the design before cells go in: insert_buffer
  # stopped on a floating-point exception in the placer otherwise.
  detailed_placement
  set changes [eco_wire_fix $timing]
  # Cells that the ECO has not touched are locked while the new ones are
  # legalised, so that their wires stand; without it the legaliser moved
  # neighbours of the 4,471 hold cells of run 21 and the router then worked
  # over the whole block.
  # A legaliser that finds no room with them locked runs again with every
  # cell free.
  set locked [eco_lock $before]
  puts "eco: $locked unchanged cells locked for legalisation"
  if {[catch {detailed_placement} message]} {
    puts "eco: legalisation with locked cells failed ($message); every cell is free again"
    eco_unlock
    detailed_placement
  }
  eco_unlock
  check_placement
  repair_report eco "extracted, changed nets as pin loads, after the wire pass"

  # the nets of every new, moved or resized instance lose their wires
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      # a threshold swap keeps the wires
      if {$location eq [$inst getLocation] && $master eq [repair_base_master [[$inst getMaster] getName]]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: pass $eco_pass: $changes changes, $changed instances new, moved or resized;\
    $destroyed nets lose their wires"
  global_route -end_incremental -allow_congestion
  if {$changed == 0} {
    # nothing that the pass could mend: the timing stands, and the router
    # does not run on an unchanged design
    puts "eco: pass $eco_pass: the wire pass changed nothing"
    eco_write_timing $::env(REPORTS_DIR)/5_3_eco_timing.txt $timing
  }
}
if {$needs > 0 && $changed > 0} {
  for {set attempt 1} {1} {incr attempt} {
    set db $work/eco_wired_p${eco_pass}_$attempt.odb
    write_db $db
    set result [eco_route_session $db $attempt]
    if {[lindex $result 0] eq "routed"} {
      break
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "eco: DRT-1231 after $attempt router sessions: [lindex $result 1]"
    }
    global_route -start_incremental
    set dropped [eco_drop_named [lindex $result 1]]
    global_route -end_incremental -allow_congestion
    puts "eco: DRT-1231 named [llength [lindex $result 1]] pins; $dropped nets of their instances lost their wires"
  }
  # the next pass, in a session of its own, on the routed database
  set ::env(ECO_PASS) [expr {$eco_pass + 1}]
  set ::env(ECO_DB_IN) [lindex $result 1]
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  puts "eco: pass $eco_pass done; pass [expr {$eco_pass + 1}] wrote $::env(ECO_DB_OUT)"
  exit
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

write_db $::env(ECO_DB_OUT)
