# Cooma-EEPP clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Tell a register by its master
proc is_register {inst} {
  return [regexp {^(DFF|SDFH)} [[$inst getMaster] getName]]
}

# Find the registers that drive a macro's inputs, through buffers and inverters
proc launching_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq ""} break
      if {[is_register $driver]} {
        lappend registers [$driver getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

# Find the clock pin of a macro, and the nearest register to it
proc clock_pin_location {macro} {
  set box [[$macro findITerm clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_distance {names x y} {
  set block [ord::get_db_block]
  set best ""
  foreach name $names {
    lassign [[$block findInst $name] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Take the clock of the SRAMs off the tree, and remember the registers that launch into each. The tree builder would
# otherwise give these macros a tree of their own, clocked well ahead of the flops that feed them. A macro behind its
# own clock gate comes off with that gate, whose clock pin is taken off in its place, unless no register stands within
# 20 um of the macro's clock pin. That gate stays on the tree, placed at the pin, so that the tree builder brings a leaf
# to it. On flow run 79 such gates, hung on leaves 91 to 97 um away, clocked their macros up to 70 ps late.
set ::sram_clock_pins {}
set ::sram_net_registers [dict create]
set ::sram_gates_on_tree {}
set reach [ord::microns_to_dbu 20]
set gated 0
set on_tree 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICGx5_* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
    incr gated
  }
  set net [$pin getNet]

  # Keep the registers of the old net too, for a macro whose launching registers stand far from its pin
  if {![dict exists $::sram_net_registers [$net getName]]} {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[is_register [$iterm getInst]]} { lappend registers [[$iterm getInst] getName] }
    }
    dict set ::sram_net_registers [$net getName] $registers
  }
  set launching [launching_registers $inst]

  # Leave a lone gate on the tree at its macro's pin
  lassign [clock_pin_location $inst] pin_x pin_y
  set nearest [nearest_distance [concat $launching [dict get $::sram_net_registers [$net getName]]] $pin_x $pin_y]
  if {$gate ne "" && ($nearest eq "" || $nearest > $reach)} {
    set gate_x [expr {$pin_x + ([$inst getOrient] eq "MY" ? [ord::microns_to_dbu 1] : -[ord::microns_to_dbu 3])}]
    $gate setLocation $gate_x $pin_y
    lappend ::sram_gates_on_tree [list [$inst getName] [$gate getName] [$net getName]]
    incr on_tree
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [expr {$gate eq "" ? "" : [$gate getName]}] [$net getName] \
    $launching]
  $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clocks off the tree, [expr {$gated - $on_tree}] of them with their own\
  clock gates, and left $on_tree gates on the tree at their macros' pins"

# Root the clk tree at the spine's centre
source $::env(FLOORPLAN_PLAN)
set clock_net [[$block findBTerm clk] getNet]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$clock_net getName] \
  -location $plan_clock_root -buffer_name clk_root -net_name clk_root]

# Legalize the root where it stands and fix it, so that neither the tree nor the repairs move or remove it
detailed_placement
$root setPlacementStatus FIRM
set_dont_touch $root
puts "Rooted the clk tree at [lmap coordinate [$root getLocation] { ord::dbu_to_microns $coordinate }]"
