# Constraints of the timing models at one corner: the func constraints as
# sign-off reads them, written flat, without the BUFx4 driving cell on the
# inputs. The top level times its own driver into each port, and a model
# written with the BUFx4 carries that cell's delay in every arc (the clock
# port's in the clock-to-out, setup and hold arcs). Each input keeps the
# transition that the BUFx4 gives it at this corner, since the model's
# checks are scalar and hold the slew that they were written at.
source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
set libraries [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF $::env(FAST_LIB_FILES)]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set stem $::env(VIEWS_WORK)/func_model_[string tolower $corner]
write_sdc -no_timestamp $stem.signoff.sdc

# input transitions from the driving cell
set transitions {}
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        puts "views: FAIL model sdc: no $side $edge transition at $name ($slew)"
        exit 1
      }
      lappend transitions [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
  incr count
}

set source [open $stem.signoff.sdc]
set lines [split [read $source] \n]
close $source
set dropped 0
set model [open $stem.sdc w]
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $model $line
}
puts $model "# transitions of the BUFx4 driver at $corner, without its delay"
puts $model [join $transitions \n]
close $model
if {$dropped != $count} {
  puts "views: FAIL model sdc: $dropped driving cells dropped for $count inputs"
  exit 1
}
puts "views: model sdc at $corner: $dropped driving cells replaced by their transitions"
