# Cooma-EEPP hand-off constraints read back

set sdc_file $::env(CHECK_SDC)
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
