# faults that checks/targets.py must report, applied to a copy of a database;
# FAULT_KIND picks one: slvt, over, outline_1_1 or not_3_2
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set kind $::env(FAULT_KIND)

# buffers until cells and macros fill the given share of the core
proc add_buffers {block db share} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set buffer [$db findMaster BUFx24_ASAP7_75t_R]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
  set count [expr {max(0, int(ceil(($share * $core_area - $used) / $buffer_area)))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer fault_hold_buffer_$index
  }
  puts "targets_faults: $count buffers added"
}

switch $kind {
  slvt {
    # every cell that has an SLVT twin swapped to it
    set swapped 0
    foreach inst [$block getInsts] {
      if {[regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "targets_faults: $swapped cells swapped to SLVT"
  }
  over {
    # cells up to 56.5% of the core, as an overgrown hold repair would add
    add_buffers $block $db 0.565
  }
  outline_1_1 {
    # release 1.1's outline: 223.56 x 149.04 um, 548 rows of 4120 sites
    $block setDieArea [odb::Rect "" 0 0 223560 149040]
    $block setCoreArea [odb::Rect "" 540 540 223020 148500]
  }
  not_3_2 {
    # die and core one site wider
    set die [$block getDieArea]
    set core [$block getCoreArea]
    $block setDieArea [odb::Rect "" [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
    $block setCoreArea [odb::Rect "" [$core xMin] [$core yMin] [expr {[$core xMax] + 54}] [$core yMax]]
  }
  default {
    error "targets_faults: unknown fault $kind"
  }
}
set die [$block getDieArea]
puts "targets_faults: $kind, die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
write_db $::env(FAULT_DB_OUT)
