# Cooma-EEPP hand-off constraints read back

set sdc_file $::env(CHECK_SDC)
set period $::env(CHECK_PERIOD_PS)
set corner $::env(HANDOFF_CORNER)
set report_dir $::env(REPORT_DIR)
set name [file rootname [file tail $sdc_file]]

# Load the corner and the hand-off netlist in a fresh session
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_verilog $::env(CHECK_NETLIST)
link_design cooma_eepp
puts "Linked [llength [get_cells *]] cells and [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Keep the port list for the LEF and Liberty read-back
set ports [open $report_dir/ports.txt w]
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  puts $ports "$port [get_property [get_ports $port] direction]"
}
close $ports

# Read the constraints and fail on any message, since an unmatched name is only a warning
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
if {[llength $complaints]} {
  error "$sdc_file did not read cleanly: [join $complaints {; }]"
}
puts "$sdc_file read with no message"

# Refuse a constraint that names an instance, a pin or a net, because it fits only the netlist it was written from
# Refuse one that reads the environment or another file too, since the file must stand alone.
set input [open $sdc_file]
set named {}
set outside {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {\m(get_pins|get_cells|get_nets|all_fanout|all_fanin)\M} $line -> command]} {
    lappend named $command
  }
  if {[regexp {env\(|\mgetenv\M|^\s*source\M} $line]} {
    lappend outside [string trim $line]
  }
}
close $input
if {[llength $named]} {
  error "$sdc_file names netlist objects ([llength $named] times, with [lsort -unique $named])"
}
if {[llength $outside]} {
  error "$sdc_file does not stand alone: [join $outside {; }]"
}
puts "$sdc_file names ports, clocks and library cells only, and reads no environment or file"

# Check that the grade's period reached the timer
# In func clk runs at the period, and both modes bound the crossings between the two clocks to one clk cycle of func.
if {![string match *_scan_shift_* $name]} {
  set clk_period [get_property [get_clocks clk] period]
  if {abs($clk_period - $period) > 0.001} {
    error "$name gives clk a period of $clk_period ps, not the grade's $period ps"
  }
}
write_sdc -no_timestamp $report_dir/timer_$name.sdc
set input [open $report_dir/timer_$name.sdc]
set timer_text [regsub -all {\\\n\s*} [read $input] " "]
close $input
set bounds 0
foreach line [split $timer_text "\n"] {
  if {![regexp {^set_max_delay .*-from \[get_clocks \{(\w+)\}\] .*-to \[get_clocks \{(\w+)\}\]\s+(\S+)\s*$} $line -> from to value]} continue
  if {$from eq $to} continue
  if {abs($value - $period) > 0.001} {
    error "$name bounds $from to $to at $value ps, not at the grade's $period ps"
  }
  incr bounds
}
if {$bounds != 2} {
  error "$name bounds $bounds crossings between the clocks, not both"
}
puts "Grade period $period ps on both crossings between the clocks[expr {[string match *_scan_shift_* $name] ? "" : " and on clk"}]"

# Annotate the extraction and require it on every net with a load
# The extraction leaves out nets that no pin loads, such as a full adder's unused CON, so those drivers are accepted.
read_spef $::env(CHECK_SPEF)
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the annotation report"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $driver
  }
}
if {$partial != 0 || [llength $loaded]} {
  error "parasitics missing: $partial partly annotated drivers, loaded drivers without any: [lrange $loaded 0 9]"
}
puts "Extraction on every loaded net, $unannotated drivers without a load left out"

# Write the slack of the compared ports on the flat layout
set slack_file [open $report_dir/flat_$name.txt w]
foreach port [split $::env(COMPARE_PORTS)] {
  set object [get_ports $port]
  puts $slack_file [format "%s %.2f %.2f" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $slack_file
puts [exec cat $report_dir/flat_$name.txt]

# Count the registers of each clock that have a rising clock arrival
# A register without one is not timed at all, as happens behind the kit's clock gate when its test enable is held at 1.
set failures {}
set clocked {}
set counts [open $report_dir/clocked_$name.txt w]
puts $counts [format "%-10s %-10s %8s %8s %8s" clock kind count rising none]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set tally [dict create registers {0 0} macros {0 0}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macros" : "registers"}]
    lassign [dict get $tally $kind] count rising
    incr count
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] \
          && abs($early) < 1e9 && abs($late) < 1e9} {
      incr rising
    }
    dict set tally $kind [list $count $rising]
  }
  dict for {kind numbers} $tally {
    lassign $numbers count rising
    puts $counts [format "%-10s %-10s %8d %8d %8d" $clock $kind $count $rising [expr {$count - $rising}]]
    if {$rising < $count} {
      lappend failures "[expr {$count - $rising}] of $count $kind on $clock have no rising clock arrival"
    }
  }
  if {![lindex [dict get $tally registers] 0]} {
    lappend failures "$clock reaches no register"
  }
}

# Count the registers that no clock reaches
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
  }
}
puts $counts [format "%-10s %-10s %8d" none all $unclocked]
close $counts
puts [exec cat $report_dir/clocked_$name.txt]
if {$unclocked} {
  lappend failures "$unclocked registers have no clock"
}

# Find the first scan flop on a clock gate's tree
proc first_scan_flop {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]]} {
        return $cell
      }
      continue
    }
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set found [first_scan_flop [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Find the SRAM clock pins on a clock gate's tree, through the buffers that the tree builder put there
proc sram_clock_pins {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend found $pin
      continue
    }
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      lappend found {*}[sram_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $found
}

# Time each clock gate's test enable and a scan input behind it in scan shift
if {[string match *_scan_shift_* $name]} {
  set gates [get_cells -quiet -filter "is_clock_gate == 1"]
  if {![llength $gates]} {
    lappend failures "no clock gate found"
  }
  set shown 0
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set flop [first_scan_flop [get_nets -of_objects $output]]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]

    # Take an SRAM gate's macro in place of a scan flop, since that gate clocks only its macro
    if {$flop eq ""} {
      set macro_clocks [sram_clock_pins [get_nets -of_objects $output]]
      if {[llength $macro_clocks] != 1} {
        lappend failures "no scan flop or SRAM behind [get_full_name $gate]"
        continue
      }
      set arrival [get_property [lindex $macro_clocks 0] arrival_max_rise]
      set checks [find_timing_paths -path_delay max -to $enable]
      if {$arrival eq "" || ![llength $checks]} {
        lappend failures "no rising clock at [get_full_name [lindex $macro_clocks 0]] or no setup path to [get_full_name $enable]"
        continue
      }
      puts [format "%s: setup slack %.2f ps at the test enable, SRAM clock arrival %s" [get_full_name $gate] \
        [get_property [lindex $checks 0] slack] $arrival]
      continue
    }
    set checks [find_timing_paths -path_delay max -to $enable]
    if {![llength $checks]} {
      lappend failures "no setup path to [get_full_name $enable]"
    } else {
      puts [format "%s: setup slack %.2f ps at the test enable from %s" [get_full_name $gate] \
        [get_property [lindex $checks 0] slack] [get_full_name [get_property [lindex $checks 0] startpoint]]]
    }
    set scan_in [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
    set ends [find_timing_paths -path_delay min -to $scan_in]
    if {![llength $ends]} {
      puts "[get_full_name $gate]: no hold path to [get_full_name $scan_in]"
      lappend failures "no hold path to [get_full_name $scan_in] behind [get_full_name $gate]"
      continue
    }
    puts [format "%s: hold slack %.2f ps to %s" [get_full_name $gate] [get_property [lindex $ends 0] slack] \
      [get_full_name $scan_in]]
    if {!$shown} {
      report_checks -path_delay min -to $scan_in
      set shown 1
    }
  }
}

# Fail on any register left untimed
if {[llength $failures]} {
  error "$name: [join $failures {; }]"
}
puts "Every register of [join [lmap object [all_clocks] { get_name $object }] { and }] has a rising clock arrival"
