# faults that check_floorplan.py must report, applied to a copy of a placed database
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# a tile bank turned to face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# a flop left without scan
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    break
  }
}

# a return pin on the south edge
set bterm [$block findBTerm {ret_data[0]}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[$db getTech] findLayer M5]
odb::dbBox_create $pin $layer 10000 0 10024 200
$pin setPlacementStatus PLACED

# a bank channel opened to cells
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  break
}

# a cell moved against the first macro, inside its keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(NAND2|INV)} [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}

# a result-store macro moved by a quarter of an M4 pitch, its pins between tracks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - 12}]
    $inst setPlacementStatus FIRM
    break
  }
}

# a chain broken at one scan input
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(FAULT_DB_OUT)
