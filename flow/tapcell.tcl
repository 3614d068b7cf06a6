# Cooma-EEPP rows and taps

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $plan_row_origin origin_x origin_y
set x0 [ord::microns_to_dbu $origin_x]
set y0 [ord::microns_to_dbu $origin_y]

# Replace the rows of the outline by the planned runs, which leave out macros, halos, pin channels and every gap under 14 um
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set site_count 0
foreach run $plan_rows {
  lassign $run index start length
  set y [expr {$y0 + $index * $row_height}]
  odb::dbRow_create $block ROW_${index}_$start $site [expr {$x0 + $start * $site_width}] $y \
    [dict get $orients $y] HORIZONTAL $length $site_width
  incr site_count $length
}
puts [format "Rows: %d runs, %.0f um2" [llength $plan_rows] \
  [expr {$site_count * [ord::dbu_to_microns $site_width] * [ord::dbu_to_microns $row_height]}]]

# Put taps and end caps on every run
# Keep the plan's 1 um halo beside macros, because the default of 2 um ended the corner gap's rows short of the
# M5 strap at their right end, and the lowest rail there dropped 14.8 mV. Above and below macros 2 um stays, since the
# core straps stop at the SRAM grid's 1 um halo and a rail just outside it would be left unconnected.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 -halo_width_y 2.0
