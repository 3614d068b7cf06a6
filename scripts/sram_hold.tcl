# SRAM input hold and clock skew at the fast corner

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(LAYOUT_DEF)
set spef $::env(LAYOUT_SPEF)
set sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]

# Load the fast corner, the layout and the constraints
foreach lib [glob $platform/lib/NLDM/*LVT_FF*.lib* $platform/lib/NLDM/*SLVT_FF*.lib* $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] { read_lef $lef }
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "Loaded $layout with $spef"

# Read the early clock arrival at a pin, and find the clock pin of a path's launching register
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival ne "" && abs($arrival) < 1e-6} { set arrival [expr {$arrival * 1e12}] }
  return $arrival
}

proc launch_clock_pin {path_end} {
  set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
  if {[llength $cell] == 0} { return "" }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

# Report each macro's least hold and the skew of its clock to the register that launches that path
set macros {}
foreach cell [get_cells *] {
  if {[string match fakeram* [get_property $cell ref_name]]} { lappend macros $cell }
}
puts [format "%-44s %-16s %8s %9s %9s %8s %8s  %s" macro type hold_ps macro_clk launch_clk skew_ps max_skew start]
set summary [dict create]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set name [get_full_name $macro]
  set type [get_property $macro ref_name]
  set pins [get_pins -of_objects $macro -filter "direction == input"]
  set data_pins {}
  foreach pin $pins {
    if {![string match */clk [get_full_name $pin]]} { lappend data_pins $pin }
  }
  set paths [find_timing_paths -path_delay min -to $data_pins -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL: no hold path into $name"
    exit 1
  }
  # Read every path before any other query, which would free the paths
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  set launch_pins [lmap path_end $paths { launch_clock_pin $path_end }]
  set first [lsearch -not -exact $launch_pins ""]
  if {$first < 0} {
    puts "FAIL: no register launches into $name"
    exit 1
  }
  set start [get_full_name [get_cells -of_objects [lindex $launch_pins $first]]]
  set macro_clock [clock_arrival [get_pins $name/clk]]
  set launch_clock [clock_arrival [lindex $launch_pins $first]]
  set max_skew ""
  foreach pin $launch_pins {
    if {$pin eq ""} continue
    set skew [expr {$macro_clock - [clock_arrival $pin]}]
    if {$max_skew eq "" || $skew > $max_skew} { set max_skew $skew }
  }
  puts [format "%-44s %-16s %8.1f %9.1f %9.1f %8.1f %8.1f  %s" $name $type $slack $macro_clock $launch_clock \
    [expr {$macro_clock - $launch_clock}] $max_skew $start]
  dict lappend summary $type [list $slack $max_skew [expr {$macro_clock - $launch_clock}]]
}

# Summarize by macro type
puts ""
puts [format "%-16s %6s %12s %14s %14s %14s" type macros least_hold_ps worst_skew_ps max_skew_ps mean_skew_ps]
dict for {type rows} $summary {
  set least ""
  set worst_skew ""
  set most ""
  set total 0.0
  foreach row $rows {
    lassign $row slack max_skew skew
    if {$least eq "" || $slack < $least} { set least $slack; set worst_skew $skew }
    if {$most eq "" || $max_skew > $most} { set most $max_skew }
    set total [expr {$total + $skew}]
  }
  puts [format "%-16s %6d %12.1f %14.1f %14.1f %14.1f" $type [llength $rows] $least $worst_skew $most \
    [expr {$total / [llength $rows]}]]
}

# Compare with the least hold at the other endpoints
set others ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
  if {[string match fakeram* [get_property [get_cells -of_objects [$path_end pin]] ref_name]]} continue
  set others [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
  break
}
if {$others eq ""} {
  puts "FAIL: no hold path outside the macros"
  exit 1
}
puts [format "least hold at other endpoints: %.1f ps at %s" {*}$others]
