# Hold and setup after the clock tree, sorted by the kind of endpoint, so that
# a hold repair can be judged before it runs. Reads REPORT_DB with the flow SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement

proc kind {pin} {
  set name [get_full_name $pin]
  if {[regexp {u_macro/(\w+)} $name -> port]} {
    return "sram $port"
  }
  if {[regexp {/SI$} $name]} {
    return "scan in"
  }
  if {[regexp {/D$} $name]} {
    return "flop D"
  }
  if {[regexp {/(ENA|SE)$} $name]} {
    return "clock gate"
  }
  if {[regexp {/} $name]} {
    return "other pin"
  }
  return "port"
}

foreach {corner delay} {fast min slow min slow max} {
  set counts [dict create]
  set sums [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 200000 -endpoint_path_count 1] {
    set slack [$path slack]
    set k [kind [$path pin]]
    dict incr counts $k
    if {![dict exists $sums $k]} {
      dict set sums $k 0.0
      dict set worst $k $slack
    }
    dict set sums $k [expr {[dict get $sums $k] + $slack}]
    if {$slack < [dict get $worst $k]} {
      dict set worst $k $slack
    }
  }
  puts "report_tree: $corner $delay: [dict size $counts] kinds of failing endpoint"
  foreach k [lsort [dict keys $counts]] {
    puts [format "report_tree: %-5s %-3s %-22s endpoints %6d  worst %8.1f ps  total %10.1f ns" \
            $corner $delay $k [dict get $counts $k] [expr {[dict get $worst $k] * 1e12}] \
            [expr {[dict get $sums $k] * 1e9}]]
  }
}

# setup slack left on the SRAM pins, both ways, at the slow corner
foreach {label args} [list "into SRAM" [list -to [get_pins *u_macro/*_in*]] \
                          "out of SRAM" [list -from [get_pins *u_macro/clk]]] {
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    puts "report_tree: FAIL no path $label"
    continue
  }
  puts [format "report_tree: slow setup %s worst %.1f ps at %s" $label [expr {[$path slack] * 1e12}] \
          [get_full_name [$path pin]]]
}
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
foreach {corner delay} {fast min slow min slow max} {
  puts "report_tree: worst paths, $corner $delay"
  report_checks -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout}
}
puts "report_tree: worst clock gate enable, slow max"
report_checks -path_delay max -corner slow -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] \
  -format full_clock_expanded
