# Cooma-EEPP worst path of each endpoint

set platform $::env(PLATFORM_DIR)
set out_dir $::env(REPORT_DIR)
set slack_limit [expr {[info exists ::env(DUMP_SLACK_PS)] ? $::env(DUMP_SLACK_PS) : 20}]
file mkdir $out_dir

# Load the slow corner and the layout
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)

# Time with the built tree from the clock tree stage on, as sign-off does
if {[regexp {/[4-6]_[^/]*\.odb$} $::env(LAYOUT_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write start, end, slack and the cells on the way for every endpoint below the limit
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
set dump [open $out_dir/paths.tsv w]
puts $dump "slack_ps\tstart\tend\tlevels\tmacros\tstart_clock\tend_clock"
foreach path_end $paths {
  set pins [[$path_end path] pins]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set macros {}
  set levels 0
  foreach pin $pins {
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
      incr levels
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell]} { lappend macros [get_full_name [get_cells -of_objects $pin]] }
    }
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
  puts $dump [format "%.1f\t%s\t%s\t%d\t%s\t%s\t%s" [sta::time_sta_ui [$path_end slack]] $start $end $levels \
    [join $macros ,] $start_clock $end_clock]
}
close $dump
puts "Wrote [llength $paths] endpoints below $slack_limit ps to $out_dir/paths.tsv"
puts [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
