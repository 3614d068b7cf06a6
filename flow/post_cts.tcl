# Cooma-EEPP timing repair after the clock tree

set block [ord::get_db_block]

# Find the nearest of some registers to a point, with its distance
proc nearest_register {names x y} {
  set block [ord::get_db_block]
  set best ""
  foreach name $names {
    set register [$block findInst $name]
    if {$register eq "NULL"} continue
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $register $distance]
    }
  }
  return $best
}

# Hang each SRAM clock on the register tree beside the nearest register that launches into the macro, or, where none
# stands within 20 um of the pin, beside the nearest register of its clock. An SRAM clock pin loads 25 fF, as much as
# some fifty flops, so it gets a cell of its own at the pin: its clock gate, or else a copy of that register's leaf
# buffer, driven from the same net as that buffer, so that the macro sees the latency of the registers beside it. The
# x5 gate's delay into the pin is about a leaf buffer's. On flow run 78, x2 gates placed halfway to the register and
# lifted up the tree loaded its upper nets with long stubs, and the config registers below them came 61 ps late.
set launch_reach [ord::microns_to_dbu 20]
set moved 0
set own_buffers 0
set clock_cells {}
foreach entry $::sram_clock_pins {
  lassign $entry macro_name gate_name net_name registers
  set macro [$block findInst $macro_name]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cell_x [expr {$pin_x + ([$macro getOrient] eq "MY" ? [ord::microns_to_dbu 1] : -[ord::microns_to_dbu 3])}]
  set best [nearest_register $registers $pin_x $pin_y]
  if {$best eq "" || [lindex $best 1] > $launch_reach} {
    set best [nearest_register [dict get $::sram_net_registers $net_name] $pin_x $pin_y]
  }
  if {$best eq ""} {
    utl::error FLW 931 "no register of $net_name is left beside $macro_name"
  }
  lassign $best best best_distance
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set leaf_is_buffer [expr {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]}]
  set tree_net [expr {$leaf_is_buffer ? [[$leaf_driver findITerm A] getNet] : $leaf_net}]
  if {$gate_name ne ""} {
    # Drive the gate from the leaf's input net and place it at the macro pin
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $tree_net
    $gate setLocation $cell_x $pin_y
    $gate setPlacementStatus PLACED
    lappend clock_cells [list $macro_name $gate_name [$best getName] $best_distance]
  } elseif {$leaf_is_buffer} {
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clk_buf_$own_buffers"]
    set sram_net [odb::dbNet_create $block "sram_clk_$own_buffers"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $sram_net
    $buffer setLocation $cell_x $pin_y
    $buffer setPlacementStatus PLACED
    [$macro findITerm clk] connect $sram_net
    lappend clock_cells [list $macro_name "sram_clk_buf_$own_buffers" [$best getName] $best_distance]
    incr own_buffers
  } else {
    # A leaf driven by a clock gate takes the pin on the leaf net itself
    [$macro findITerm clk] connect $leaf_net
  }
  incr moved
}
global_connect
detailed_placement
puts "Hung $moved SRAM clocks on the register tree, $own_buffers of them on buffers of their own"

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement

# Report how far each macro's clock lies from that of the register beside it
proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}
foreach entry $::sram_gates_on_tree {
  lassign $entry macro_name gate_name net_name
  lassign [nearest_register [dict get $::sram_net_registers $net_name] {*}[[$block findInst $gate_name] getLocation]] \
    register distance
  lappend clock_cells [list $macro_name $gate_name [$register getName] $distance]
}
set late 0
foreach entry $clock_cells {
  lassign $entry macro_name cell_name register_name distance
  set skew [expr {[early_arrival $macro_name/clk] - [early_arrival $register_name/CLK]}]
  if {$skew > 0} { incr late }
  puts [format "SRAM clock %s: %.1f ps after %s, %.1f um from the pin" $macro_name $skew $register_name \
    [ord::dbu_to_microns $distance]]
}
puts "$late of [llength $clock_cells] macros are clocked after the register beside them"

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
