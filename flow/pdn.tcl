# Cooma-EEPP power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the M9 straps as the block's supply pins
# M6 and M8 both run horizontal, so M7 straps carry the grid between them.
# The straps stand at half the pitch of the kit's grid, because the spine draws about 5 W/mm2 by the flow's estimate
# and the drop at 10.8 and 32.4 um was 46%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0

# Find the right edge of the shift table and syndrome map
set block [ord::get_db_block]
set column_right {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64" || ($master eq "fakeram_256x64" && [string match "*shift_table*" [$inst getName]])} {
    lappend column_right [[$inst getBBox] xMax]
  }
}
if {[llength $column_right] != 2} {
  utl::error FLW 951 "found [llength $column_right] macros for the shift table and the syndrome map"
}

# Find the upper arm's core edge, at the right end of the outline's top edge
set die [$block getDieArea]
set core [$block getCoreArea]
set arm_right [$die xMin]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$y == [$die yMax]} { set arm_right [expr {max($arm_right, $x)}] }
}
set core_edge [expr {$arm_right - ([$die xMax] - [$core xMax])}]

# Add one more M7 and M9 pair over the right halves of the shift table and syndrome map, which drew their supply
# 12 um along M6 from the last regular pair and dropped 13.8 mV.
# End the outer M9 strap at the column's right edge, or at the core edge where the column overhangs it (0.04 um here),
# to keep the pair out of the margin beside the notch. The first strap's centre is 4.0 um further in.
set edge_offset [ord::dbu_to_microns [expr {min($core_edge, [tcl::mathfunc::max {*}$column_right]) - [$core xMin] \
  - [ord::microns_to_dbu 4.0]}]]
puts "Edge strap pair at offset $edge_offset um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.2 -offset $edge_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset $edge_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V7 cuts at 78 nm, since the default arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# Space the M8 to M9 cuts at 114 nm for the same reason on V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs, strapped on M5 across their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
