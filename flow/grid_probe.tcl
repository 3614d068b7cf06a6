# Grid rebuild for a drop probe

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Clear the grid and the signal wires, which the grid builder would avoid
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $wire }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Redraw the planned rows and cut them at the given halo
# The placed cells stay, so this shows what the rails alone gain.
if {[info exists ::env(PROBE_HALO)]} {
  source $::env(FLOORPLAN_PLAN)
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  lassign $plan_row_origin origin_x origin_y
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    odb::dbRow_destroy $row
  }
  foreach run $plan_rows {
    lassign $run index start length
    set y [expr {[ord::microns_to_dbu $origin_y] + $index * $row_height}]
    set orient [expr {[dict exists $orients $y] ? [dict get $orients $y] : ($index % 2 ? "MX" : "R0")}]
    odb::dbRow_create $block ROW_${index}_$start $site [expr {[ord::microns_to_dbu $origin_x] + $start * [$site getWidth]}] \
      $y $orient HORIZONTAL $length [$site getWidth]
  }
  lassign $::env(PROBE_HALO) halo_x halo_y
  cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
  puts "Redrew [llength $plan_rows] planned rows, [llength [$block getRows]] after cutting at $halo_x and $halo_y um"
}

# Build the variant's grid
source $::env(PROBE_PDN)
pdngen
write_def $::env(PROBE_DEF)
