# Cooma-EEPP layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins, without rows and supply nets
set options {}
foreach hidden {"Rows/*" "Nets/Power" "Nets/Ground" "Instances/Physical/*"} {
  lappend options -display_option [list $hidden false]
}
# Draw exactly the die at a given width, for marks placed from the DEF
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  save_image -area $area -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
} else {
  save_image -resolution 0.25 {*}$options $::env(LAYOUT_PNG)
}
puts "Wrote $::env(LAYOUT_PNG)"
