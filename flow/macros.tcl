set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_box [list $core_left $core_bottom $core_right $core_top]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# the routing pitch of the layer that carries a macro's signal pins
proc pin_pitch {master} {
  set cell [[ord::get_db] findMaster $master]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          return [ord::dbu_to_microns [$layer getPitch]]
        }
      }
    }
  }
  error "no signal pin on a routing layer in $master"
}

# a move by whole pitches, at least the overshoot, signed as the overshoot
proc pitch_steps {overshoot pitch} {
  if {$overshoot == 0} {
    return 0
  }
  set steps [expr {int(ceil(abs($overshoot) / $pitch - 1e-6))}]
  return [expr {($overshoot < 0 ? -1 : 1) * $steps * $pitch}]
}

# place_macro moves a macro onto the track grid, which can carry a flush macro
# past the core edge by a fraction of a pitch; the macro is moved back by
# whole pitches of its pin layer, so that its pins stay on tracks
proc place_flush {name x y orientation core} {
  lassign $core core_left core_bottom core_right core_top
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set pitch [pin_pitch [[$inst getMaster] getName]]
  set box [$inst getBBox]
  set dx 0
  set dy 0
  if {[ord::dbu_to_microns [$box xMax]] > $core_right} {
    set dx [pitch_steps [expr {$core_right - [ord::dbu_to_microns [$box xMax]]}] $pitch]
  }
  if {[ord::dbu_to_microns [$box xMin]] < $core_left} {
    set dx [pitch_steps [expr {$core_left - [ord::dbu_to_microns [$box xMin]]}] $pitch]
  }
  if {[ord::dbu_to_microns [$box yMax]] > $core_top} {
    set dy [pitch_steps [expr {$core_top - [ord::dbu_to_microns [$box yMax]]}] $pitch]
  }
  if {[ord::dbu_to_microns [$box yMin]] < $core_bottom} {
    set dy [pitch_steps [expr {$core_bottom - [ord::dbu_to_microns [$box yMin]]}] $pitch]
  }
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu $dx]}] [expr {[$box yMin] + [ord::microns_to_dbu $dy]}]
  }
  $inst setPlacementStatus FIRM
}

# tile banks
set banks [macros_of $block fakeram_256x64]
if {[llength $banks] != 8} {
  error "expected 8 fakeram_256x64 tile banks, found [llength $banks]"
}
lassign [master_size fakeram_256x64] bank_width bank_height
set bank_channel $::env(BANK_CHANNEL)

# each row is two pairs, MY then R0, whose pins face the channel inside the pair
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_left [expr {$core_right - 2 * $pair_width}]
set offsets [list 0 [expr {$bank_width + $bank_channel}] $pair_width [expr {$pair_width + $bank_width + $bank_channel}]]
set orientations {MY R0 MY R0}
foreach {row y} [list 0 [expr {$core_top - $bank_height}] 1 $core_bottom] {
  for {set i 0} {$i < 4} {incr i} {
    set name [lindex $banks [expr {4 * $row + $i}]]
    place_flush $name [expr {$row_left + [lindex $offsets $i]}] $y [lindex $orientations $i] $core_box
  }
}

# bank channels, too narrow for taps
foreach y [list [expr {$core_top - $bank_height}] $core_bottom] {
  foreach pair {0 1} {
    set left [expr {$row_left + $pair * $pair_width + $bank_width}]
    create_blockage -region [list $left $y [expr {$left + $bank_channel}] [expr {$y + $bank_height}]]
  }
}

# result store, west of the north bank row, pins facing one open channel
set stores [macros_of $block fakeram7_64x256]
if {[llength $stores] != 2} {
  error "expected 2 fakeram7_64x256 result-store macros, found [llength $stores]"
}
lassign [master_size fakeram7_64x256] store_width store_height
set store_right $row_left
set store_left [expr {$store_right - 2 * $store_width - $::env(RESULT_CHANNEL)}]
set y [expr {$core_top - $store_height}]
place_flush [lindex $stores 0] $store_left $y MY $core_box
place_flush [lindex $stores 1] [expr {$store_right - $store_width}] $y R0 $core_box

# density buffer on the south edge, pins facing the fetch logic; in the
# south-west corner it is mirrored, so that its pins face east
set density [macros_of $block fakeram7_256x32]
if {[llength $density] != 1} {
  error "expected 1 fakeram7_256x32 density buffer, found [llength $density]"
}
set density_x [expr {max($::env(DENSITY_BUFFER_X), $core_left)}]
set density_orientation [expr {$density_x == $core_left ? "MY" : "R0"}]
place_flush [lindex $density 0] $density_x $core_bottom $density_orientation $core_box
