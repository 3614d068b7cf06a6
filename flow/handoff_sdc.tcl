# Cooma-EEPP stand-alone constraints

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

# Find the pins a held port reaches short of the clock gates it holds open
# The kit's clock gate keeps only the falling edge from CLK to GCLK while its test enable (SE) is held at 1, and the registers behind it then have no rising clock. Such a port is held on the rest of its buffer tree instead, which leaves the gates' test enables timed.
proc held_pins {net} {
  set gates 0
  set held {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "SE" \
          && [sta::pin_sim_logic_value $pin] eq "1"} {
      incr gates
      continue
    }
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lassign [held_pins [get_nets -of_objects $output]] below below_held
      if {$below} {
        incr gates $below
        lappend held {*}$below_held
        continue
      }
    }
    lappend held $pin
  }
  if {$gates && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    error "net [get_full_name $net] drives an output port and a clock gate test enable"
  }
  return [list $gates $held]
}

# Move such a port's case analysis onto those pins, each at the value it has now
set moved {}
set input [open $sdc_file]
set lines [split [string trimright [read $input]] "\n"]
close $input
foreach line $lines {
  if {![regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]\s*$} $line -> port]} continue
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "no net for the held port $port"
  }
  lassign [held_pins $net] gates held
  if {!$gates} continue
  set groups {}
  foreach pin $held {
    set level [sta::pin_sim_logic_value $pin]
    set pin_name [get_full_name $pin]
    if {$level ni {0 1} || [regexp {[\s{}\\]} $pin_name]} {
      error "cannot hold $port at $pin_name (value $level)"
    }
    dict lappend groups $level $pin_name
  }
  unset_case_analysis [get_ports $port]
  dict for {level names} $groups {
    set_case_analysis $level [get_pins $names]
  }
  dict set moved $port $groups
  puts "Held $port on [llength $held] pins short of $gates clock gate test enables"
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
set report [open $report_dir/latency_${mode}_$corner.txt w]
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
puts [exec cat $report_dir/latency_${mode}_$corner.txt]

# Rewrite the mode's constraints with plain port delays
# A plain delay counts from the clock port, so the mean arrival at the port registers is added to every input delay and taken from every output delay.
set edges {}
set written {}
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
  if {[regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]\s*$} $line -> port] && [dict exists $moved $port]} {
    set groups [dict get $moved $port]
    lappend written "# Hold $port on its buffer tree short of the clock gates' test enables, because the kit's clock gate"
    lappend written "# keeps only the falling clock edge while its test enable is held at 1"
    if {[dict size $groups] > 1} {
      lappend written "# Pins behind an inverter of the tree are held at the opposite value"
    }
    dict for {level names} $groups {
      lappend written "set_case_analysis $level \[get_pins \{"
      foreach pin_name [lsort $names] {
        lappend written "  $pin_name"
      }
      lappend written "\}\]"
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

# Name the latencies in the header
set notes [list [lindex $written 0] ""]
lappend notes "# Written from the mode's constraints on the routed layout, for the $corner corner."
lappend notes "# Port delays count from the clock ports and include the mean clock arrival at the port registers:"
dict for {clock time} $latency {
  lappend notes [format "#   %s %.1f ps" $clock $time]
}
set written [concat $notes [lrange $written 1 end]]
set sdc_out $out_dir/cooma_eepp_${mode}_$corner.sdc
set output [open $sdc_out w]
puts $output [join $written "\n"]
close $output
puts "Wrote $sdc_out"

# Time the compared ports on the mode's own port delays
set slack_file [open $report_dir/own_${mode}_$corner.txt w]
foreach port [split $::env(COMPARE_PORTS)] {
  set object [get_ports $port]
  puts $slack_file [format "%s %.2f %.2f" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $slack_file
puts [exec cat $report_dir/own_${mode}_$corner.txt]
