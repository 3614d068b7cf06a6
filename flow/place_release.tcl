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
