# Scan chains are stitched after global placement: four chains a group, each
# a band of the group's flops in snake order, and the chain description is
# written beside the results. The clock-tree stage orders the chains again
# by the built tree (flow/scan_order.tcl).
source [file join [file dirname [file normalize [info script]]] scan_common.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
scan_collect

set band [expr {[[$db getTech] getDbUnitsPerMicron] * 5.4}]
set orders {}
foreach group {0 1 2 3} {
  # Snake order over horizontal bands. The AXI-domain flops come after the
  # core flops of group 0, because the AXI tree is shallower and clocks
  # earlier: a link from a core flop into an AXI flop is safe for hold, and
  # the other way round is not.
  set keyed {}
  foreach inst [lindex $::scan_flops $group] {
    if {[dict exists $::scan_followers [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    set domain [dict exists $::scan_axi_domain [$inst getName]]
    lappend keyed [list $row $key $inst $domain]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  set ordered [lsort -integer -index 3 $ordered]
  set order {}
  foreach entry $ordered {
    lappend order [lindex $entry 2]
  }
  lappend orders $order
}
scan_stitch $orders $::env(RESULTS_DIR)/scan_chains.txt

global_connect
