# ECO on the routed database, timed on its extracted wires in every mode at
# every corner as sign-off times it (flow/eco_timing.tcl): threshold swaps,
# which keep every wire, on the paths that fail or come within ECO_VT_MARGIN
# of failing setup and on the drivers of pins over the slew target, then
# fill. With ECO_HOLD_ROUNDS above 0 (off since run 26), a buffer at each
# port that meets logic, slew repair, hold repair at both corners in this
# session on the flow's SDC, legalisation, and incremental global and
# detailed route of the nets that changed follow.
# Reads ECO_DB_IN (the detailed router's database, without fill) and writes
# ECO_DB_OUT, which the final stage reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] hold_fix.tcl]
source [file join [file dirname [file normalize [info script]]] repair.tcl]
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set work [file dirname $::env(ECO_DB_OUT)]
set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_reserve $::env(ECO_SETUP_RESERVE)

# The detailed router on the changed design. It can stop with DRT-1231 (a
# pin without an access point) on nets that the ECO did not touch (seen on a
# routed ASAP7 block at this size). The stage then stops rather than run the
# router again in this session: after that stop, a second detailed_route
# rerouted every net of the block and kept the first call's markers to the
# end (run 26, run 34). The nets of the instances that it names lose their
# wires, and the database is written for a router session of its own.
proc eco_detailed_route {} {
  global work
  set block [ord::get_db_block]
  if {![catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  } message]} {
    return
  }
  puts "eco: detailed route stopped: $message"
  if {![string match *1231* $message]} {
    error "eco: detailed route failed: $message"
  }
  # the error names its pin only in the log
  set names {}
  set log [open $::env(LOG_DIR)/5_3_eco.log]
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
    regsub {/[^/]+$} $pin {} inst_name
    lappend names $inst_name
  }
  close $log
  set destroyed 0
  foreach word [lsort -unique $names] {
    # the database keeps the escapes of bus bits in instance names
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $word]]
    }
    if {$inst eq "NULL"} {
      puts "eco: DRT-1231 names $word, which the database does not hold"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  write_db $work/eco_drt1231.odb
  error "eco: DRT-1231: $destroyed nets of the instances named lost their wires;\
    $work/eco_drt1231.odb needs detailed_route in a session of its own"
}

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
set eco_dir [file dirname [file normalize [info script]]]
set spef_before $work/eco_before.spef
set ::env(ECO_SPEF_OUT) $spef_before
exec openroad -exit -no_init -no_splash [file join $eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $spef_before
# this session's own view: the flow's SDC, both corners loaded at once
repair_report eco "routed, extracted, flow SDC"

# what each instance is before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [repair_base_master [[$inst getMaster] getName]]]
}

# The database timed in every mode at every corner as sign-off times it
# (flow/eco_timing.tcl), ECO_TIMING_JOBS sessions side by side. Returns a
# dict: rows (mode corner setup hold failing_setup failing_hold) and swaps
# (cell -> why).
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
  return [dict create rows $rows swaps $swaps]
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
# register where the path fails), and the drivers of pins over
# ECO_SLEW_TARGET ps, each round on the database as the last round left it,
# until a round finds none or ECO_VT_ROUNDS rounds have swapped.
set timed_db $work/eco_timed.odb
for {set round 0} {1} {incr round} {
  write_db $timed_db
  set timing [eco_time $timed_db "round $round"]
  set swaps [dict get $timing swaps]
  set why [dict create]
  dict for {name reason} $swaps {
    dict incr why $reason
  }
  puts "eco: round $round: [dict size $swaps] cells to swap ([join [lmap {k v} $why {list $k $v}] {, }])"
  if {[dict size $swaps] == 0 || $round == $::env(ECO_VT_ROUNDS)} {
    break
  }
  puts "eco: round $round: [eco_swap_to_slvt [dict keys $swaps]] cells swapped to SLVT"
}
file delete $timed_db
set report [open $::env(REPORTS_DIR)/5_3_eco_timing.txt w]
puts $report "# The ECO's last timing of its database, each mode at each corner in a session of"
puts $report "# its own as sign-off times it (flow/eco_timing.tcl); written by flow/eco.tcl."
puts $report "# mode corner setup_ps hold_ps failing_setup failing_hold"
foreach row [dict get $timing rows] {
  puts $report [join $row \t]
}
puts $report "# cells left under the margin or the slew target: [dict size [dict get $timing swaps]]"
close $report

# With no rounds, the stage only fills the routed database and reports its
# timing; the repair, the incremental global route and the detailed router
# run only with rounds.
set changed 0
if {$::env(ECO_HOLD_ROUNDS) > 0} {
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
  # The repair times on the extracted parasitics: global-route parasitics read
  # 2,716 setup and 4,159 hold failures where placement parasitics read 798 and
  # 2,000 (run 13's clock-tree database). Nets that the repair changes lose
  # their extracted parasitics and count as pin loads until the extraction after
  # routing; the new nets are short, since each cell stands at its load.
  # The placer must hold the design before cells go in: insert_buffer stopped
  # on a floating-point exception in the placer otherwise.
  detailed_placement
  proc eco_keep_extracted {} {}

  # Ports that meet logic with no buffer between (run 16's sign-off: three
  # scan inputs straight at a scan flop, sixteen scan outputs straight from
  # their test-mode gate) get a buffer beside the port. The flow's
  # buffer_ports ran before the chains were stitched.
  repair_port_buffers eco $::env(ECO_PORT_BUFFER)
  # Slew at the specification's limit (0.32 ns, in the SDC's ps) on the
  # extracted wires; placement parasitics left 18 pins over it (run 16).
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  set start [clock seconds]
  repair_design
  puts "eco: slew repair took [expr {[clock seconds] - $start}] s"
  # Setup by cell sizing and threshold swaps only: no new buffers, so that few
  # nets lose their wires.
  if {$::env(ECO_SETUP_PASSES) > 0} {
    set start [clock seconds]
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -max_passes $::env(ECO_SETUP_PASSES)
    puts "eco: setup repair took [expr {[clock seconds] - $start}] s"
    repair_report eco "extracted, changed nets as pin loads, after the setup repair"
  }
  # Cells that the ECO has not touched are locked while the new ones are
  # legalised, so that their wires stand; without it the legaliser moved
  # neighbours of the 4,471 hold cells of run 21 and the router then worked
  # over the whole block. A legaliser that finds no room with them locked
  # runs again with every cell free.
  set locked [eco_lock $before]
  puts "eco: $locked unchanged cells locked for legalisation"
  rename detailed_placement eco_legalise
  proc detailed_placement {args} {
    if {[catch {eco_legalise {*}$args} message]} {
      puts "eco: legalisation with locked cells failed ($message); every cell is free again"
      eco_unlock
      eco_legalise {*}$args
    }
  }
  detailed_placement
  set start [clock seconds]
  hold_fix_run $::env(ECO_HOLD_ROUNDS) $eco_margin $eco_reserve $hold_fix_menu eco_keep_extracted eco_hold
  puts "eco: hold repair took [expr {[clock seconds] - $start}] s"
  eco_unlock
  rename detailed_placement {}
  rename eco_legalise detailed_placement
  repair_report eco "extracted, changed nets as pin loads, after the repair"
  check_placement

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
  puts "eco: $changed instances new, moved or resized; $destroyed nets lose their wires"

  global_route -end_incremental -allow_congestion
  # the router runs again only on a changed design
  if {$changed > 0} {
    set start [clock seconds]
    eco_detailed_route
    puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

write_db $::env(ECO_DB_OUT)

# extraction only after the database is written
if {$changed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/eco_after.spef
  read_spef $work/eco_after.spef
  repair_report eco "after the ECO, extracted"
}
