# Cooma-EEPP hand-off abstract

set platform $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(HANDOFF_DIR)

# Load one corner alone, with the routed layout and its extraction
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# Write the corner's timing view
write_timing_model -library_name cooma_eepp_$corner $out_dir/cooma_eepp_$corner.lib
puts "Wrote $out_dir/cooma_eepp_$corner.lib"

# Write the LEF abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/cooma_eepp.lef
  puts "Wrote $out_dir/cooma_eepp.lef"
}
