# Cooma-EEPP stand-alone constraints

set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load one corner with the final netlist and its extraction
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_verilog $::env(LAYOUT_NETLIST)
link_design cooma_eepp
read_spef $::env(LAYOUT_SPEF)
puts "Loaded the final netlist at the $corner corner"

# Read the mode's own constraints with the built tree
set ::clock_tree_built 1
set sdc_file $::env(PROJECT_DIR)/constraints/$mode.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the test enables of the clock gates
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "is_clock_gate == 1"] -filter "lib_pin_name == SE"]
proc held_enables {pins} {
  return [llength [lsearch -all [lmap pin $pins { sta::pin_sim_logic_value $pin }] 1]]
}

# Release a held port that holds clock gate test enables at 1, and time it at its own input delay
# The kit's clock gate passes only the falling edge of CLK while its test enable (SE) is held at 1, so the registers behind it would have no rising clock. Releasing the port keeps every instance name out of the files, which then fit any netlist of the block.
set released {}
set input [open $sdc_file]
set lines [split [string trimright [read $input]] "\n"]
close $input
foreach line $lines {
  if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]\s*$} $line -> level port]} continue
  set before [held_enables $gate_enables]
  if {!$before} break
  unset_case_analysis [get_ports $port]
  set after [held_enables $gate_enables]
  if {$after == $before} {
    set_case_analysis $level [get_ports $port]
    continue
  }
  lappend released $port
  puts "Released $port, which held [expr {$before - $after}] clock gate test enables at 1"
}
if {[held_enables $gate_enables]} {
  error "[held_enables $gate_enables] clock gate test enables stay held at 1 in $mode"
}

# Find the other clocks that a released port reaches
set crossings {}
foreach port $released {
  set slack [get_property [get_ports $port] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    error "$port is released but has no input delay in $mode"
  }
  foreach clock [all_clocks] {
    foreach path [find_timing_paths -from [get_ports $port] -to $clock -path_delay max] {
      set start [get_name [get_property $path startpoint_clock]]
      set end [get_name [get_property $path endpoint_clock]]
      if {$start ne $end} {
        dict lappend crossings $port $end
        puts "Released $port reaches $end from $start with setup slack [format %.1f [get_property $path slack]] ps"
      }
    }
  }
}

# Collect the registers whose data input is reached from a data port
# A port that reaches anything but D, SI or SE (a reset, a clock-gate enable or an output) is a reset or a test control, and is left out.
set port_cells {}
foreach port [all_inputs -no_clocks] {
  set cells {}
  set control 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D SI SE}} {
      set control 1
      break
    }
    if {[get_property $pin lib_pin_name] ne "SE"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {!$control} {
    foreach cell $cells { dict set port_cells $cell 1 }
  }
}

# Add the registers that launch an output
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
puts "Found [dict size $port_cells] port registers"

# Measure each clock at its port registers and at all its registers, midway between early and late
set report [open $report_dir/latency_${grade}_${mode}_$corner.txt w]
puts $report [format "%-10s %-16s %8s %10s %10s %10s" clock registers count mean_ps min_ps max_ps]
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all_times {}
  set port_times {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] \
          || abs($early) > 1e9 || abs($late) > 1e9} {
      error "no rising clock arrival at [get_full_name $pin] in $mode"
    }
    set time [expr {($early + $late) / 2.0}]
    lappend all_times $time
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_times $time
    }
  }
  if {![llength $port_times]} {
    error "$name reaches no port register"
  }
  foreach group {port all} times [list $port_times $all_times] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-16s %8d %10.1f %10.1f %10.1f" $name $group [llength $times] \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {$group eq "port"} {
      dict set latency $name $mean
    }
  }
}
close $report
puts [exec cat $report_dir/latency_${grade}_${mode}_$corner.txt]

# Rewrite the mode's constraints with plain port delays and the grade's values
# A plain delay counts from the clock port, so the mean arrival at the port registers is added to every input delay and taken from every output delay.
set edges {}
set written {}
set fixed {}
set last_clock 0
set dropped 0
foreach line $lines {
  if {$dropped && [string trim $line] eq ""} {
    set dropped 0
    continue
  }
  set dropped 0
  if {[regexp {^\s*source\s+\S*signoff\S*} $line]} {
    set dropped 1
    continue
  }
  set variables [lsort -unique [lmap {-> variable} [regexp -all -inline {\$(?:::)?env\((\w+)\)} $line] { set variable }]]
  foreach variable $variables {
    if {![info exists ::env($variable)]} {
      error "$variable is not set, and $sdc_file takes it from the environment"
    }
    set line [string map [list "\$::env($variable)" $::env($variable) "\$env($variable)" $::env($variable)] $line]
    dict set fixed $variable $::env($variable)
    if {[string match "#*$variable*" [lindex $written end]]} {
      set written [lrange $written 0 end-1]
    }
    lappend written "# Write $variable of grade $grade as $::env($variable), because this file is read without the environment"
  }
  if {[regexp {env\(|getenv} $line]} {
    error "cannot write without the environment: $line"
  }
  if {[regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]\s*$} $line -> port] && $port in $released} {
    if {[string match "#*$port*" [lindex $written end]]} {
      set written [lrange $written 0 end-1]
    }
    lappend written "# Leave $port free and time it at its input delay below. Held at 1, it would hold the test enables of the"
    lappend written "# clock gates at 1, and the kit's clock gate then passes no rising edge to the registers behind it."
    if {[dict exists $crossings $port]} {
      set clocks [lsort -unique [dict get $crossings $port]]
      lappend written "# Cut $port from [join $clocks { and }], because it stays at 1 through the mode and its budget counts against its own clock only"
      lappend written "set_false_path -from \[get_ports $port\] -to \[get_clocks \{$clocks\}\]"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $latency $clock]} {
      error "$sdc_file names clock $clock, which has no measured latency"
    }
    dict set edges $variable $clock
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$} \
        $line -> indent command variable side budget rest]} {
    if {![dict exists $edges $variable]} {
      error "unknown clock edge \$$variable in: $line"
    }
    set clock [dict get $edges $variable]
    set shift [dict get $latency $clock]
    set value [expr {$command eq "set_input_delay" ? $budget + $shift : $budget - $shift}]
    lappend written [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $value $rest]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival} $line]} {
    error "cannot write as plain numbers: $line"
  }
  foreach variable [dict keys $edges] {
    if {[string first "\$$variable" $line] >= 0} {
      error "clock edge \$$variable used outside a port delay: $line"
    }
  }
  lappend written $line
  if {[regexp {^\s*create_clock\s} $line]} {
    set last_clock [llength $written]
  }
}
if {!$last_clock} {
  error "$sdc_file creates no clock"
}

# Propagate the clocks after the last clock, since the block is timed with its own tree
set written [linsert $written $last_clock "set_propagated_clock \[all_clocks\]"]

# Name the grade and the latencies in the header
set notes [list [lindex $written 0] ""]
set values [join [lmap {variable value} $fixed { format "%s = %s" $variable $value }] ", "]
lappend notes "# Written for grade $grade at the $corner corner[expr {$values eq "" ? "" : " with $values"}], from the mode's constraints on the routed layout."
lappend notes "# Port delays count from the clock ports and include the mean clock arrival at the port registers:"
dict for {clock time} $latency {
  lappend notes [format "#   %s %.1f ps" $clock $time]
}
set written [concat $notes [lrange $written 1 end]]
set sdc_out $out_dir/${grade}_${mode}_$corner.sdc
set output [open $sdc_out w]
puts $output [join $written "\n"]
close $output
puts "Wrote $sdc_out"

# Time the compared ports on the mode's own port delays
set slack_file [open $report_dir/own_${grade}_${mode}_$corner.txt w]
foreach port [split $::env(COMPARE_PORTS)] {
  set object [get_ports $port]
  puts $slack_file [format "%s %.2f %.2f" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $slack_file
puts [exec cat $report_dir/own_${grade}_${mode}_$corner.txt]
