# The chains are traced through the wires as built, so that the buffers,
# delay cells and inverters that the flow put on a chain are counted.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# the port itself, or a copy of it through a buffer tree (placement's trees
# on scan_en run seventeen buffers deep)
proc from_port {net name} {
  global port_copies
  set key "$name [$net getName]"
  if {[info exists port_copies($key)]} {
    return $port_copies($key)
  }
  set result 0
  if {[lsearch -exact [$net getBTerms] [[ord::get_db_block] findBTerm $name]] >= 0} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        set result [expr {$input ne "NULL" && [from_port $input $name]}]
      }
    }
  }
  set port_copies($key) $result
  return $result
}

# the scan path out of a net: an SI pin or a scan_out port, reached through
# buffers, inverters, delay cells and the test_mode gate in front of scan_out
proc scan_successor {start} {
  set found {}
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      set through [regexp {^(BUF|HB|INV)} $master]
      if {[regexp {^AND2} $master]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        set through [from_port [$other getNet] test_mode]
      }
      if {!$through} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
    }
  }
  if {[llength $found] != 1} {
    error "scan_description: [llength $found] scan successors of net [$start getName]: $found"
  }
  return [lindex $found 0]
}

proc control_value {port} {
  return [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]]
}

# The value that the mode gives scan_en: the shift SDC holds it on the scan
# flops' SE pins rather than on the port (OpenSTA would stop the clocks at
# the clock gates), so the port's own value is read only where every SE pin
# agrees with it or none has one.
proc scan_enable_pins {} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend found $pin
    }
  }
  return $found
}

proc scan_enable_value {} {
  set values {}
  foreach pin [scan_enable_pins] {
    dict set values [sta::pin_sim_logic_value $pin] 1
  }
  set port [control_value scan_en]
  if {[dict size $values] != 1} {
    error "scan_description: the scan flops' SE pins hold different values: [dict keys $values]"
  }
  set value [lindex [dict keys $values] 0]
  if {$port in {0 1} && $port ne $value} {
    error "scan_description: scan_en is $port on the port and $value on the SE pins"
  }
  return $value
}

# shift mode gives every flop its group clock
read_sdc constraints/shift.sdc
set shift_controls [list [scan_enable_value] [control_value test_mode]]
set clock_lines {}
foreach group {0 1 2 3} {
  set clock [get_clocks scan_clk_g$group]
  lassign [$clock waveform] rise fall
  lappend clock_lines [format "clock scan_clk_g%d group %d period_ns %.3f rise_ns %.3f fall_ns %.3f" \
                         $group $group [expr {[$clock period] * 1e9}] [expr {$rise * 1e9}] [expr {$fall * 1e9}]]
}

set lines {}
set chained {}
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_description: scan_in\[$index\] is missing or unconnected"
  }
  set net [$scan_in getNet]
  set inversions 0
  set flops {}
  set clocks {}
  while 1 {
    lassign [scan_successor $net] kind target added
    incr inversions $added
    if {$kind eq "port"} {
      set scan_out $target
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      error "scan_description: $name is reached again from scan_in\[$index\]"
    }
    dict set chained $name $index
    set master [[$target getMaster] getName]
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} {
      error "scan_description: no clock pin of $name in the timing graph"
    }
    set clock [get_name [get_property $clock_pin clocks]]
    if {[llength $clock] != 1} {
      error "scan_description: $name has clocks '$clock' in shift mode"
    }
    dict set clocks $clock 1
    if {![from_port [[$target findITerm SE] getNet] scan_en]} {
      error "scan_description: the SE pin of $name is not driven from scan_en"
    }
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    lappend flops [list $name $master $edge $inversions]

    # SDFH and SDFL have only QN, which inverts SI
    set output [$target findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "scan_description: $name has no QN net"
    }
    incr inversions
    set net [$output getNet]
  }

  if {[dict size $clocks] != 1} {
    error "scan_description: chain $index has flops on [dict keys $clocks]"
  }
  set clock [dict keys $clocks]
  set group [string range $clock end end]
  if {$index / 4 != $group || ![regexp {^scan_out\[(\d+)\]$} $scan_out -> out_index] || $out_index / 4 != $group} {
    error "scan_description: chain $index on $clock runs from scan_in\[$index\] to $scan_out"
  }
  lappend lines [format "chain %d group %d clock %s scan_in scan_in\[%d\] scan_out %s length %d inversions %d parity %d" \
                   $index $group $clock $index $scan_out [llength $flops] $inversions [expr {$inversions % 2}]]
  set position 0
  foreach flop $flops {
    lassign $flop name master edge parity
    lappend lines [format "flop %d %d %s %s %s %d" $index $position [string map {\\ {}} $name] $master $edge [expr {$parity % 2}]]
    incr position
  }
  puts "scan_description: chain $index, $clock, [llength $flops] flops, $inversions inversions"
}

# every scan flop on a chain
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    puts "scan_description: [$inst getName] is on no chain"
    incr unchained
  }
}
if {$unchained} {
  error "scan_description: $unchained scan flops are on no chain"
}

# capture keeps the clocks and releases scan_en; the shift SDC's case values
# on the SE pins would outlast it in this session
unset_case_analysis [scan_enable_pins]
read_sdc constraints/capture.sdc
set capture_controls [list [scan_enable_value] [control_value test_mode]]
foreach group {0 1 2 3} {
  set clock [get_clocks scan_clk_g$group]
  lassign [$clock waveform] rise fall
  set line [format "clock scan_clk_g%d group %d period_ns %.3f rise_ns %.3f fall_ns %.3f" \
              $group $group [expr {[$clock period] * 1e9}] [expr {$rise * 1e9}] [expr {$fall * 1e9}]]
  if {$line ne [lindex $clock_lines $group]} {
    error "scan_description: capture has '$line', shift '[lindex $clock_lines $group]'"
  }
}

set out [open $::env(SCAN_OUT).part w]
puts $out "# scan chains of [file tail $::env(SCAN_DB)]; the format is in the hand-off document"
puts $out "format vrs_scan 1"
puts $out "design [$block getName]"
puts $out "database [file tail $::env(SCAN_DB)]"
foreach port {scan_en test_mode} shift $shift_controls {
  puts $out "control $port active [expr {$shift ? "high" : "low"}]"
}
puts $out "mode shift scan_en [lindex $shift_controls 0] test_mode [lindex $shift_controls 1]"
puts $out "mode capture scan_en [lindex $capture_controls 0] test_mode [lindex $capture_controls 1]"
puts $out [join $clock_lines \n]
puts $out [join $lines \n]
puts $out "end"
close $out
file rename -force $::env(SCAN_OUT).part $::env(SCAN_OUT)
puts "scan_description: [dict size $chained] flops on 16 chains in $::env(SCAN_OUT)"
