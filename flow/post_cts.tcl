# Cooma-EEPP timing repair after the clock tree

set block [ord::get_db_block]

# Hang each SRAM clock pin on the register tree beside the nearest register that shared its old net. An SRAM clock pin
# loads 25 fF, as much as some fifty flops, so it gets a buffer of its own: a copy of that register's leaf buffer,
# driven from the same net as that buffer, so that the macro sees the register's latency with the leaf's slew.
set moved 0
set own_buffers 0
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
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set leaf_master [expr {$leaf_driver eq "" ? "" : [$leaf_driver getMaster]}]
  if {$leaf_master ne "" && [string match BUF* [$leaf_master getName]]} {
    set parent_net [[$leaf_driver findITerm A] getNet]
    set buffer_name "sram_clk_buf_$own_buffers"
    set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
    set sram_net [odb::dbNet_create $block "sram_clk_$own_buffers"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $sram_net
    lassign [$best getLocation] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$macro findITerm clk] connect $sram_net
    incr own_buffers
  } else {
    # A leaf driven by a clock gate takes the pin on the leaf net itself
    [$macro findITerm clk] connect $leaf_net
  }
  incr moved
}
global_connect
detailed_placement
puts "Hung $moved SRAM clock pins on the register tree, $own_buffers of them on buffers of their own"

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement

# Repair setup against the real tree
repair_timing_helper -setup

# Repair hold with the kit's hold buffers allowed
# The platform bars the HB cells together with every other *xp* cell, so on flow run 69 hold repair took 6,594 BUFx2
# and 4,774 BUFx4, 970 um2 or 5.8% of the cell area, and the cells filled 80.1% of the rows. An HB cell holds more
# delay in less area. They stay barred for setup repair, which must not pick a slow buffer, and after this step.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
