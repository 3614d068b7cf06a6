# Cooma-EEPP routed timing and layout checks

set platform $::env(PLATFORM_DIR)
set mode $::env(TIMING_MODE)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# Load both corners, the routed layout and its extraction
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}

# Read the mode's constraints with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# Slack at each corner
set summary [open $out_dir/summary.txt w]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $summary [format "slack %s %s setup %.1f tns %.1f hold %.1f" $mode $corner $setup $tns $hold]
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/hold_$corner.txt
}

# Constraint gaps
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out_dir/check_setup.txt
set unconstrained 0
set in_list 0
foreach line [split [exec cat $out_dir/check_setup.txt] "\n"] {
  if {[regexp {unconstrained endpoint} $line]} { set in_list 1; continue }
  if {$in_list && [regexp {^\s+\S} $line]} { incr unconstrained } else { set in_list 0 }
}
puts $summary "unconstrained $mode $unconstrained"

# Layout checks, once in the functional session
if {$mode eq "func"} {
  set block [ord::get_db_block]

  # Count nets with pins but no wire
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  puts $summary "unrouted [llength $unrouted] [lrange $unrouted 0 9]"

  # Count supply pins left off their nets
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts $summary "loose_supply [llength $loose] [lrange $loose 0 9]"
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $out_dir/grid_$net.txt} message]
    puts $summary "grid $net [expr {$failed ? "fail" : "pass"}]"
  }
}
close $summary
puts [exec cat $out_dir/summary.txt]
