# Cooma-EEPP synthesis

# Take the arguments from the Makefile
lassign $argv file_list out_dir

# Stop without the grade's clock period, because the constraint reader only warns on a line that it cannot run
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set: the functional constraints take the main clock's period from it"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read the slow libraries, LVT first so that flops and clock buffers are LVT
set_thread_count 4
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar the kit's set, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Keep each unit a module of its own, so that its cells carry its name
set_keep_hierarchy -all -min_size 200

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in the order of the list
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend sources $line
}
close $list
read_rtl -top cooma_eepp -ignore_assertions {*}$sources

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/func.sdc

# Price SLVT cells a tenth above their LVT twins, which holds their share near 17% and leaves the repairs of the layout room under the 25% limit
set_layout_estimate -figures {leak_price 0.1}

# Build
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/cooma_eepp.v

# Count cells and area by unit
set units {}
set unit_area {}
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] "./"] 0]
  if {![string match "u_*" $unit] && ![string match "g_*" $unit]} { set unit top }
  regsub {\[[0-9]+\]$} $unit "" unit
  dict incr units $unit
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  set area [get_property $cell area]
  if {[string is double -strict $area]} { dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}] }
}
set count_file [open $out_dir/unit_counts.txt w]
puts $count_file [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $count_file [format "%-16s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
close $count_file
write_cell_counts -netlist $out_dir/cooma_eepp.v -top cooma_eepp \
  -macro_lib $lib_dir/fakeram_256x64.lib -macro_lib $lib_dir/fakeram_256x128.lib \
  -macro_lib $lib_dir/fakeram7_128x64.lib $out_dir/cell_counts.txt
