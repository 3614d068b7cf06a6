# Cooma-EEPP timing model read back

set grade $::env(HANDOFF_GRADE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set report_dir $::env(REPORT_DIR)
set sdc_file $handoff_dir/${grade}_func_$corner.sdc

# Load the corner and the block's model alone
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $handoff_dir/cooma_eepp_$corner.lib
set cell [get_lib_cells cooma_eepp_$corner/cooma_eepp]

# Read the netlist's ports, kept by the constraint read-back
set ports {}
set input [open $report_dir/ports.txt]
foreach line [split [string trim [read $input]] "\n"] {
  dict set ports {*}$line
}
close $input

# Compare the model's pins with the netlist's ports
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    foreach bit [get_lib_pins [get_name $cell]/[get_name $pin]\[*\]] {
      dict set pins [get_name $bit] 1
    }
  } else {
    dict set pins [get_name $pin] 1
  }
}
set missing {}
foreach port [dict keys $ports] {
  if {![dict exists $pins $port]} { lappend missing $port }
}
set extra {}
foreach pin [dict keys $pins] {
  if {![dict exists $ports $pin]} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra]} {
  error "model pins differ from the netlist: missing {$missing}, extra {$extra}"
}
puts "Model has the [dict size $ports] ports of the netlist"

# Sort the model's arcs by the port they constrain or drive
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  set to [get_name [$arc_set to]]
  set role [$arc_set role]
  if {$role in {setup hold "Reg Clk to Q" combinational}} {
    dict lappend roles $to $role
  } elseif {$role eq "max clock tree path" || $role eq "min clock tree path"} {
    dict lappend roles $to insertion
  }
}

# Require an arc at every port that the mode leaves switching
set held {}
set input [open $sdc_file]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend held {*}$names
  }
}
close $input
set summary [open $report_dir/model_arcs_${grade}_$corner.txt w]
set failures {}
dict for {port direction} $ports {
  set found [expr {[dict exists $roles $port] ? [lsort -unique [dict get $roles $port]] : {}}]
  puts $summary [format "%-20s %-7s %s" $port $direction [join $found ,]]
  if {$port in $held} continue
  if {$direction eq "input" && ![llength $found]} {
    lappend failures "$port has no arc"
  }
  if {$direction eq "output" && "Reg Clk to Q" ni $found && "combinational" ni $found} {
    lappend failures "$port has no clock-to-output arc"
  }
}
close $summary
foreach clock {clk ring_clk} {
  if {![dict exists $roles $clock] || "insertion" ni [dict get $roles $clock]} {
    lappend failures "$clock has no insertion delay"
  }
}
if {[llength $failures]} {
  error "model arcs: [join $failures {; }]"
}
puts "Model arcs present at every switching port, [llength $held] held by case analysis"

# Wrap the model in a top with the same ports
set directions {}
set bits {}
dict for {port direction} $ports {
  set base $port
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base $direction
}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper_file $report_dir/model_top_$corner.v
set output [open $wrapper_file w]
puts $output "module model_top ([join [dict keys $directions] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  cooma_eepp u_block (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output

# Link the wrapper on the block's own abstract
read_lef $::env(TECH_LEF)
read_lef $handoff_dir/cooma_eepp.lef
read_verilog $wrapper_file
link_design model_top

# Time the model with the stand-alone constraints, derates included
# The model's clock-to-output arcs are written without the session's derates, so the level above derates them as any cell.
read_sdc $sdc_file

# Compare each port's slack with the flat layout's, under the grade's stand-alone and the mode's own constraints
set flat {}
foreach source {own flat} file [list own_${grade}_func_$corner.txt flat_${grade}_func_$corner.txt] {
  set input [open $report_dir/$file]
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line port setup hold
    dict set flat $port $source [list $setup $hold]
  }
  close $input
}
set table [open $report_dir/compare_${grade}_$corner.txt w]
puts $table [format "%-16s %-6s %8s %8s %8s %8s" port check own_ps flat_ps model_ps diff_ps]
set largest {0 "" ""}
dict for {port sources} $flat {
  set object [get_ports $port]
  set model [list [get_property $object slack_max] [get_property $object slack_min]]
  foreach check {setup hold} own [dict get $sources own] plain [dict get $sources flat] value $model {
    set difference [expr {$value - $plain}]
    puts $table [format "%-16s %-6s %8.1f %8.1f %8.1f %8.1f" $port $check $own $plain $value $difference]
    if {abs($difference) > abs([lindex $largest 0])} {
      set largest [list $difference $port $check]
    }
  }
}
close $table
puts [exec cat $report_dir/compare_${grade}_$corner.txt]
puts [format "Model of grade %s at the %s corner within %.1f ps of the flat layout, the largest at %s %s" \
  $grade $corner [expr {abs([lindex $largest 0])}] {*}[lrange $largest 1 2]]
