# Cooma-EEPP timing repair after the clock tree

set block [ord::get_db_block]

# Hang each SRAM clock pin on the leaf net of the nearest register that shared its old net
set moved 0
foreach entry $::sram_clock_pins {
  lassign $entry macro_name net_name registers
  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no register of $net_name is left beside $macro_name"
  }
  [$macro findITerm clk] connect [[$best findITerm CLK] getNet]
  incr moved
}
puts "Hung $moved SRAM clock pins on the register tree"

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement

# Repair setup and hold against the real tree
repair_timing_helper
detailed_placement
check_placement -verbose
