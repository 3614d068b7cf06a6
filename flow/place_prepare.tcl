# Cooma-EEPP placement preparation

set block [ord::get_db_block]

# Find the candidate banks under the lane strip
set left {}
set right {}
set top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend left [$box xMin]
  lappend right [$box xMax]
  lappend top [$box yMax]
}
if {[llength $top] != 8} {
  utl::error FLW 961 "found [llength $top] candidate banks"
}

# Hold the 16 um of the lane strip above the banks to the target density. The crossbar packs its cells there at up
# to 90%, and its buses then fill every horizontal track of that band while the upper strip keeps a quarter free.
set x1 [ord::dbu_to_microns [tcl::mathfunc::min {*}$left]]
set x2 [ord::dbu_to_microns [tcl::mathfunc::max {*}$right]]
set y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}$top]]
set y2 [expr {$y1 + 16.0}]
create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 70
puts "Limited the cell density to 70% from ($x1, $y1) to ($x2, $y2) um"
