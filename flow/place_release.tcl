# Cooma-EEPP placement density release

# Remove the density limits of global placement before the cells are legalized, because the legalizer reads such a
# limit as a hard blockage over the taps and end caps beneath it
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed density limits"

# Keep the port buffers
# Setup repair may take out the buffer between a port and its logic. On flow runs 67 and 68 it took out the one at
# ring_in[4], which then met an AND2 directly, and sign-off's electrical check fails a port without a buffer.
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
if {$kept == 0} { utl::error FLW 951 "no port buffer to keep" }
puts "Kept $kept port buffers"
