# Cooma-EEPP layout to DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Convert the database named in the environment
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "Wrote $::env(LAYOUT_DEF)"
