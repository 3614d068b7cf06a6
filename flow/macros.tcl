# Cooma-EEPP macro placement

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# Find the macros by master and bank number
proc bank_number {name} {
  if {![regexp {bank\\?\[([0-9]+)\\?\]} $name -> number]} {
    utl::error FLW 901 "no bank number in $name"
  }
  return $number
}
set found [dict create sample {} shift {} syndrome {} candidate {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeram_256x64 {
      if {[string match "*shift_table*" $name]} {
        dict lappend found shift [list 0 $inst]
      } else {
        dict lappend found sample [list [bank_number $name] $inst]
      }
    }
    fakeram_256x128 { dict lappend found candidate [list [bank_number $name] $inst] }
    fakeram7_128x64 { dict lappend found syndrome [list 0 $inst] }
  }
}

# Place each macro at the slot of its role and number
set placed 0
foreach slot $plan_macros {
  lassign $slot role index x y orient
  set matches [lsearch -all -inline -index 0 [dict get $found $role] $index]
  if {[llength $matches] != 1} {
    utl::error FLW 902 "[llength $matches] macros for $role $index"
  }
  set inst [lindex $matches 0 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}

# Check that every macro has a slot
set macro_count 0
foreach role [dict keys $found] { incr macro_count [llength [dict get $found $role]] }
if {$placed != $macro_count} {
  utl::error FLW 903 "placed $placed of $macro_count macros"
}
puts "Placed $placed macros in the planned slots"
