# Netlist from a layout

# Load an .odb whole, or a DEF over the LEF files it needs
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# Leave out taps, fillers and other cells that have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "leaving out [llength $physical] cell types without signal pins"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
