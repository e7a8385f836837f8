# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# before the registers around them. Their clock pins leave the tree here and
# join the register tree after it is built.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clocks] SRAM clock pins taken off the tree"

# Each clock gate goes to the centre of the registers that it clocks. The
# placer had put the window's entry gates together beside their enable logic,
# and each gate's subtree then started there: 56 gates and their root buffers
# filled 5 um bins to 99% (run 14, clock buffers 68% of a bin).
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "cts: $moved clock gates moved to their registers"
