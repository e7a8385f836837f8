# ECO on the routed database: hold repair at both corners, legalisation,
# incremental global and detailed route of the nets that changed, fill.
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

# The routed wires are extracted by a second session, since extraction here
# would drop the router's patches (min-area fills) from the database that this
# stage writes.
set spef_before $work/eco_before.spef
set ::env(ECO_SPEF_OUT) $spef_before
exec openroad -exit -no_init -no_splash \
  [file join [file dirname [file normalize [info script]]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $spef_before
eco_report "routed, extracted"

# With no rounds, the stage only fills the routed database and reports its
# timing; the repair, the incremental global route and the detailed router
# run only with rounds.
set changed 0
if {$::env(ECO_HOLD_ROUNDS) > 0} {
  # what each instance is before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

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
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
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
