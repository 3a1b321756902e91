# Every partition pin on the layer and at the place of release 1.1's pin placement, so that the abstract stays.
# RELEASED_PINS is that run's pin placement (3_2_place_iop.tcl), whose lines are place_pin commands alone.

set placed 0
set released [open $::env(RELEASED_PINS)]
while {[gets $released line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \S+ -layer \S+ -location \{[-0-9. ]+\} -force_to_die_boundary$} $line]} {
    error "pins: line not understood in $::env(RELEASED_PINS): $line"
  }
  eval $line
  incr placed
}
close $released

set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
if {$placed != $pins} {
  error "pins: $placed of the partition's $pins signal pins have a released place"
}
puts "pins: $placed pins placed as in release 1.1"
