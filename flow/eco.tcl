# ECO on the routed database: hold repair at both corners on extracted
# parasitics, then legalisation, incremental global route and detailed route
# of the nets that changed. Reads ECO_DB_IN and writes ECO_DB_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set work [file dirname $::env(ECO_DB_OUT)]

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

# extracted parasitics, as the final report takes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/eco_before.spef
read_spef $work/eco_before.spef
eco_report "routed, extracted"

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
pin_access
global_route -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_dont_use [get_lib_cells *x1p*_ASAP7_75t_*]
# The repair's second pass runs at a few endpoints a minute (runs 9 to 12),
# so single passes are made one after another while they still gain.
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  set start [clock seconds]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_passes 1 -verbose
  puts "eco: hold pass $pass took [expr {[clock seconds] - $start}] s"
}
detailed_placement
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
detailed_route -output_drc $work/eco_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/eco_after.spef
read_spef $work/eco_after.spef
eco_report "after the ECO, extracted"
write_db $::env(ECO_DB_OUT)
