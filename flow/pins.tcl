# Cooma-EEPP pin placement

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# Fix every port at its planned spot on the outline, so that the pin placer leaves it there
lassign $plan_pin_size width length
foreach pin $plan_pins {
  lassign $pin name edge layer x y
  set size [expr {$edge in {left notch_vertical} ? [list $length $width] : [list $width $length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "ports without a planned place: $unplaced"
}
puts "Placed [llength $plan_pins] ports"

