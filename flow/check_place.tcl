source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)

# The mode's SDC as written: the shift SDC holds scan_en at 1 on the scan
# flops' SE pins, so that the clocks pass the clock gates.
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_place: FAIL $message"
}

# scan inputs that no chain reaches yet
proc unstitched {name} {
  if {![regexp {/(SI|SE)$} $name]} {
    return 0
  }
  return [expr {[[sta::find_pin $name] net] eq "NULL"}]
}

# a port whose paths are all cut by case analysis, or bounded by set_max_delay;
# a path cut by a constant ends on the gate input where it stops
proc covered {port way} {
  global timed_ends
  if {$way eq "input"} {
    set ends [find_timing_paths -from $port -unconstrained -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -unconstrained -group_path_count 10000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set pin [[$end vertex] pin]
    if {[$end is_unconstrained] && ([$pin is_top_level_port] || [dict exists $timed_ends [get_full_name $pin]])} {
      return 0
    }
  }
  return 1
}

# timing checks
set timed_ends {}
foreach pin [all_registers -data_pins] {
  dict set timed_ends [get_full_name $pin] 1
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set kinds {no_input_delay no_output_delay multiple_clocks no_clock unconstrained_endpoints loops generated_clocks}
for {set i 2} {$i < [llength $kinds]} {incr i} {
  set flags [lrepeat [llength $kinds] 0]
  lset flags $i 1
  set kind [lindex $kinds $i]
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {$kind eq "unconstrained_endpoints" && [unstitched $name]} continue
      # an endpoint reached only from an asynchronous input that a
      # set_max_delay bounds, such as a reset synchronizer's first stage
      if {$kind eq "unconstrained_endpoints"} {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
          set endpoint [get_ports -quiet $name]
        }
        set bounded 0
        foreach path [find_timing_paths -to $endpoint -path_delay max] {
          if {![$path is_unconstrained]} {
            set bounded 1
          }
        }
        if {$bounded} continue
      }
      fail "$mode: $kind: $name"
    }
  }
}

# OpenSTA's check_timing leaves out ports that lack a delay, so every port
# is traced here
foreach {kind ports way} [list no_input_delay [all_inputs] input no_output_delay [all_outputs] output] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $sources} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {[covered $port $way]} continue
    fail "$mode: $kind: $name"
  }
}

# macros
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 11} {
    fail "[llength $macros] macros, not 11"
  }

  # supplies, as the power-grid stage left them
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
}

if {$failures} {
  puts "check_place: $mode: $failures failures"
  exit 1
}
puts "check_place: $mode: clean"
