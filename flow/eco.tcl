# ECO on the routed database, timed on its extracted wires: threshold swaps
# on the paths that fail setup, a buffer at each port that meets logic, slew
# repair, hold repair at both corners, legalisation, incremental global and
# detailed route of the nets that changed, fill.
# Reads ECO_DB_IN (the detailed router's database, without fill) and writes
# ECO_DB_OUT, which the final stage reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] hold_fix.tcl]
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

proc eco_report {label} {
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
    puts [format "eco: %s: %s %s: %d failing endpoints, worst %.1f ps, total %.2f ns" \
            $label $corner $delay [llength $ends] [expr {$worst * 1e12}] [expr {$total * 1e9}]]
  }
}

# A buffer between each signal port and the logic it meets: a port whose net
# has anything but one buffer (or a tie cell, or nothing) on it gets one,
# placed at the port. Returns the number inserted.
proc eco_port_buffers {cell} {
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
      -buffer_name eco_port_${tag} -net_name eco_port_net_${tag}
    incr count
  }
  puts "eco: $count port buffers"
  return $count
}

# The detailed router on the changed design. It can stop with DRT-1231 (a
# pin without an access point) on nets that the ECO did not touch (seen on a
# routed ASAP7 block at this size); the nets of the instances that it names
# then lose their wires too, and it runs once more.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    if {![catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
    } message]} {
      return
    }
    puts "eco: detailed route stopped: $message"
    if {$attempt == 2 || ![string match *1231* $message]} {
      error "eco: detailed route failed: $message"
    }
    set destroyed 0
    foreach word [regexp -all -inline {[^\s,:'"]+} $message] {
      set inst [$block findInst $word]
      if {$inst eq "NULL"} {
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
    if {$destroyed == 0} {
      error "eco: DRT-1231 names no instance with wires: $message"
    }
    puts "eco: $destroyed nets of the instances named lose their wires; the router runs again"
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
  }
}

# Setup by threshold swap: every logic cell on a path that fails setup at
# the slow corner takes its SLVT twin. The twins' layouts differ only in the
# threshold layer (the kit's LEFs), so the swap needs no new placement and
# no new wires, and the extracted parasitics stand. Launching flops swap too;
# clock gates, latches and macros keep their cells. On run 16's routed block
# four rounds (flops left out) took setup at SS from 3,138 failing endpoints
# and -154.77 ns to 4 and -0.15 ns in 264 s, with 2,957 cells swapped; the
# worst, -121.5 ps, ends at a clock-gate enable. Returns the number swapped.
proc eco_vt_swap {rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[regexp {^(DHL|DLL|ICG|fakeram)} $master]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
          continue
        }
        dict set cells [get_full_name $inst] ${base}SL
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
    eco_report "extracted, after threshold swap round $round ([dict size $cells] cells)"
  }
  puts "eco: $swapped cells swapped to SLVT"
  return $swapped
}

# the cell's name without its threshold suffix
proc eco_base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}

# The routed wires are extracted by a second session, since extraction here
# would drop the router's patches (min-area fills) from the database that this
# stage writes.
set spef_before $work/eco_before.spef
set ::env(ECO_SPEF_OUT) $spef_before
exec openroad -exit -no_init -no_splash \
  [file join [file dirname [file normalize [info script]]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $spef_before
eco_report "routed, extracted"

# what each instance is before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [eco_base_master [[$inst getMaster] getName]]]
}
if {$::env(ECO_VT_ROUNDS) > 0} {
  eco_vt_swap $::env(ECO_VT_ROUNDS)
}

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
  eco_port_buffers $::env(ECO_PORT_BUFFER)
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
    eco_report "extracted, changed nets as pin loads, after the setup repair"
  }
  detailed_placement
  set start [clock seconds]
  hold_fix_run $::env(ECO_HOLD_ROUNDS) $eco_margin $eco_reserve $hold_fix_menu eco_keep_extracted eco_hold
  puts "eco: hold repair took [expr {[clock seconds] - $start}] s"
  eco_report "extracted, changed nets as pin loads, after the repair"
  check_placement

  # the nets of every new, moved or resized instance lose their wires
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      # a threshold swap keeps the wires
      if {$location eq [$inst getLocation] && $master eq [eco_base_master [[$inst getMaster] getName]]} {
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
  eco_report "after the ECO, extracted"
}
