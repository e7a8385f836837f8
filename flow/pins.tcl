set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc extent {block master} {
  set left 1e9
  set bottom 1e9
  set right -1e9
  set top -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
    set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
    set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
    set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
  }
  return [list $left $bottom $right $top]
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

lassign [extent $block fakeram7_64x256] store_left store_bottom store_right store_top
lassign [extent $block fakeram_256x64] bank_left bank_bottom bank_right bank_top
lassign [extent $block fakeram7_256x32] density_left density_bottom density_right density_top
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set margin 2

# west: command stream above, stamps below
set middle [expr {$height / 2.0}]
set_io_pin_constraint -region left:[expr {$middle + $margin}]-[expr {$height - $margin}] \
  -pin_names [ports_like $block {cmd_*}]
set_io_pin_constraint -region left:$margin-[expr {$middle - $margin}] \
  -pin_names [ports_like $block {stamp_*}]

# north: returns enter over the result store, quads leave west of it
set_io_pin_constraint -region top:[expr {$store_left + $margin}]-[expr {$store_right - $margin}] \
  -pin_names [ports_like $block {ret_*}]
set_io_pin_constraint -region top:$margin-[expr {$store_left - $margin}] \
  -pin_names [ports_like $block {quad_*}]

# east: store-out between the two bank rows
set_io_pin_constraint -region right:[expr {$bank_bottom + $bank_height + $margin}]-[expr {$bank_top - $bank_height - $margin}] \
  -pin_names [ports_like $block {store_*}]

# south: AXI beside the density buffer on the side that its pins face, then
# clocks, resets and test towards the bank row
set axi_ports [ports_like $block {axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp* axi_rlast}]
set test_ports [ports_like $block {core_clk axi_clk scan_clk_g* core_rst_n axi_rst_n test_mode scan_*}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
if {abs($density_left - $core_left) < 0.01} {
  set axi_right [expr {$density_right + $margin + $::env(AXI_PIN_SPAN)}]
  set_io_pin_constraint -region bottom:[expr {$density_right + $margin}]-$axi_right -pin_names $axi_ports
  set_io_pin_constraint -region bottom:[expr {$axi_right + $margin}]-[expr {$bank_left - $margin}] -pin_names $test_ports
} else {
  set_io_pin_constraint -region bottom:$margin-[expr {$density_left - $margin}] -pin_names $axi_ports
  set_io_pin_constraint -region bottom:[expr {$density_right + $margin}]-[expr {$bank_left - $margin}] -pin_names $test_ports
}
