# Cooma-EEPP clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take the clock pins of all 46 SRAMs off their nets, and remember the registers beside them. The tree builder would
# otherwise give these macros a tree of their own, clocked well ahead of the flops that feed them.
set ::sram_clock_pins {}
set registers_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set name [$net getName]
  if {![dict exists $registers_of $name]} {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[string match {*DFF*} [[[$iterm getInst] getMaster] getName]] || [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers [[$iterm getInst] getName]
      }
    }
    dict set registers_of $name $registers
  }
  lappend ::sram_clock_pins [list [$inst getName] $name [dict get $registers_of $name]]
  $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off their nets for the tree"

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
