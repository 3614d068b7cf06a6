# ECO register slack

set platform $::env(PLATFORM_DIR)

# Load both corners, the ECO's routed layout and its extraction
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

# Find the registers whose data input the change drives
set registers {}
set change [open $::env(ECO_CHANGE)]
foreach line [split [read $change] "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+d:(\S+)} $line -> register]} { lappend registers $register }
}
close $change
set block [ord::get_db_block]
set pins {}
foreach register $registers {
  foreach inst [$block getInsts] {
    if {[string first "[string map {[ \\[ ] \\]} $register]\$" [$inst getName]] == 0} {
      lappend pins [get_pins "[$inst getName]/D"]
    }
  }
}
if {[llength $pins] != [llength $registers]} { error "found [llength $pins] of [llength $registers] changed registers" }

# Report setup at SS and hold at FF in the mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(TIMING_MODE).sdc
puts "Changed registers in $::env(TIMING_MODE), setup at SS"
report_checks -to $pins -path_delay max -corner slow -format end
puts "Changed registers in $::env(TIMING_MODE), hold at FF"
report_checks -to $pins -path_delay min -corner fast -format end
