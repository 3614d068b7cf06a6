# Cooma-EEPP placed timing and area report

set platform $::env(PLATFORM_DIR)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# Load both corners, the layout and the functional constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)

# Time with the built tree from the clock tree stage on, as sign-off does
if {[regexp {/[4-6]_[^/]*\.odb$} $::env(LAYOUT_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 40 -format end > $out_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold_paths.txt

# Worst setup slack by unit of the endpoint
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0] {
  set end [get_full_name [$path pin]]
  set unit [lindex [split $end "./"] 0]
  regsub {\[[0-9]+\]$} $unit "" unit
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack [$path pin]]
  }
}
set unit_file [open $out_dir/unit_slack.txt w]
file delete $out_dir/unit_paths.txt
dict for {unit worst} $units {
  lassign $worst slack pin
  puts $unit_file [format "%-16s %8.1f" $unit $slack]
  report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1 >> $out_dir/unit_paths.txt
}
close $unit_file

# Cells, area and threshold mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
puts $summary [format "cells %d, area %.0f um2, SLVT %.1f %%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $out_dir/summary.txt]
