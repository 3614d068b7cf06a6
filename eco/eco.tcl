# Cooma-EEPP metal-only ECO

set platform $::env(PLATFORM_DIR)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Load both corners and the routed base
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Read the change
set gates {}
set change [open $::env(ECO_CHANGE)]
foreach line [split [read $change] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set inputs [lmap pair [lrange $line 3 end] { split $pair = }]
  lappend gates [list [lindex $line 0] [lindex $line 1] [lindex $line 2] $inputs]
}
close $change
puts "ECO: [llength $gates] gates in the change"

# Note every cell's place, master and orientation, to check at the end that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Index the registers by their RTL name, which synthesis extends with a suffix after '$'
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0 && [string match "SDF*" [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error ECO 1 "no register $name in the layout" }
  return [dict get $::registers $name]
}

# Find the layout's net that carries a signal of the change
proc signal_net {signal} {
  lassign [split $signal :] kind name
  switch $kind {
    qn { set net [[[register $name] findITerm QN] getNet] }
    d { set net [dict get $::old_data $name] }
    gate { set net [dict get $::gate_net $name] }
    port {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    default { utl::error ECO 2 "unknown signal $signal" }
  }
  if {$net eq "NULL"} { utl::error ECO 3 "$signal has no net in the layout" }
  return $net
}

# Note the old data nets of the registers that change or that the change reads
set old_data [dict create]
foreach gate $gates {
  lassign $gate name type drives inputs
  foreach signal [concat $drives [lmap input $inputs { lindex $input 1 }]] {
    if {![string match "d:*" $signal]} continue
    set reg [lindex [split $signal :] 1]
    if {[dict exists $old_data $reg]} continue
    dict set old_data $reg [[[register $reg] findITerm D] getNet]
    puts "ECO: $reg data input on [[dict get $old_data $reg] getName]"
  }
}

# Find the free spares: every signal input on a spare tie net, and the output driving nothing
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} continue
  set used 0
  # A spare flop is free while its data input is tied, since its clock and scan pins are wired in the base
  if {$type eq "sdf"} {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [string match "spare_*_lo" [$data getName]]} { dict lappend free $type $inst }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_*_lo" [$net getName]] && ![string match "spare_*_hi" [$net getName]])} { set used 1 }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
  }
  if {!$used} { dict lappend free $type $inst }
}
dict for {type insts} $free { puts "ECO: [llength $insts] free spare $type cells" }

# Centre of the pins on a net, without the spares' own pins
proc net_pins {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[string match "spare_*" [[$iterm getInst] getName]]} continue
    lappend points [cell_centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Time the registers that change, to compare with the result
estimate_parasitics -placement
set before [dict create]
foreach gate $gates {
  lassign $gate name type drives inputs
  if {$drives eq "-"} continue
  set inst [register [lindex [split $drives :] 1]]
  dict set before $name [get_property [get_pins "[$inst getName]/D"] slack_max]
  puts [format "ECO: %s/D setup %.1f ps before the change (placement estimate)" [$inst getName] [dict get $before $name]]
}

# Pick the gates in front of registers last, the register with the least setup slack first, so it gets the nearest spare
set condition_gates [lmap gate $gates { if {[lindex $gate 2] eq "-"} { set gate } else continue }]
set register_gates [lmap gate $gates { if {[lindex $gate 2] ne "-"} { list [dict get $before [lindex $gate 0]] $gate } else continue }]
set pick_order [concat $condition_gates [lmap pair [lsort -real -index 0 $register_gates] { lindex $pair 1 }]]

# Pick for each gate the nearest free spare of its type to the pins that it joins
# A gate in front of a register goes next to that register and its old driver, since it lengthens their path, which is
# the late one. Its condition input arrives early and takes the longer wire.
set gate_net [dict create]
set gate_spare [dict create]
foreach gate $pick_order {
  lassign $gate name type drives inputs
  set points {}
  if {$drives ne "-"} {
    set reg [lindex [split $drives :] 1]
    lappend points {*}[net_pins [dict get $old_data $reg]] [cell_centre [register $reg]]
  } else {
    foreach input $inputs {
      lassign $input pin signal
      if {[string match "gate:*" $signal]} {
        lappend points [cell_centre [dict get $gate_spare [lindex [split $signal :] 1]]]
      } else {
        lappend points {*}[net_pins [signal_net $signal]]
      }
    }
  }
  lassign [centre $points] target_x target_y
  set best ""
  foreach inst [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error ECO 4 "no free spare $type for $name" }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set gate_spare $name $best
  dict set gate_net $name [odb::dbNet_create $block "eco_$name"]
  puts [format "ECO: %-14s %-6s %-18s %6.1f um from the centre of its pins" $name $type [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# Rewire the spares: inputs off the tie nets onto the change's nets, and the output onto a net of its own
# The base keeps spares and tie nets from repair with dont_touch, which also bars a connection, so lift it on what changes.
set touched [dict create]
foreach gate $gates {
  lassign $gate name type drives inputs
  set inst [dict get $gate_spare $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $gate_net $name]
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  foreach input $inputs {
    lassign $input pin signal
    set net [signal_net $signal]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  dict set touched [[dict get $gate_net $name] getName] [dict get $gate_net $name]
}

# Move each changed register's data input onto its gate
foreach gate $gates {
  lassign $gate name type drives inputs
  if {$drives eq "-"} continue
  set data [[register [lindex [split $drives :] 1]] findITerm D]
  $data disconnect
  $data connect [dict get $gate_net $name]
}

# Report the distance from each used spare to its loads
set report [open $report_dir/spares_used.txt w]
puts $report [format "%-14s %-6s %-18s %s" gate type spare "loads (um)"]
foreach gate $gates {
  lassign $gate name type drives inputs
  set inst [dict get $gate_spare $name]
  lassign [cell_centre $inst] x y
  set distances {}
  foreach iterm [[dict get $gate_net $name] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [cell_centre [$iterm getInst]] load_x load_y
    lappend distances [format "%s %.1f" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]]
  }
  puts $report [format "%-14s %-6s %-18s %s" $name $type [$inst getName] [join $distances ", "]]
}
close $report

# Count the spares left of each type
set left [open $report_dir/spares_left.txt w]
dict for {type insts} $free { puts $left [format "%-6s %4d" $type [llength $insts]] }
close $left
puts "ECO: spares used and left in $report_dir"

# Time the changed registers before routing
estimate_parasitics -placement
set worst 1e9
foreach gate $gates {
  lassign $gate name type drives inputs
  if {$drives eq "-"} continue
  set inst [register [lindex [split $drives :] 1]]
  set pin [get_pins "[$inst getName]/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "ECO: %s/D setup %.1f ps, hold %.1f ps (placement estimate)" [$inst getName] $setup $hold]
  set worst [expr {min($worst, $setup, $hold)}]
}
# The estimate is only a guide, since it gave 7 to 21 ps less than the extracted layout on a trial run, so the ECO's
# make target judges the extracted timing of both modes instead
if {$worst < 0} { puts "ECO: a changed register misses by [format %.1f $worst] ps at the estimate, to be judged after extraction" }

# Reroute only the nets whose pins changed, against the present congestion
source $platform/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [open $report_dir/nets_rerouted.txt w]
puts $rerouted [join [lsort [dict keys $touched]] "\n"]
close $rerouted
puts "ECO: rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# Stop if any cell was added, removed, moved, resized or swapped
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_cells $name]} {
    incr changed
    puts "ECO: cell $name is new or changed"
  }
}
set removed 0
dict for {name place} $start_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
if {$changed || $removed} { utl::error ECO 6 "$changed cells new or changed, $removed removed" }
puts "ECO: [llength $gates] spares rewired, [dict size $touched] nets rerouted, no cell added, removed, moved or resized"
write_db $::env(ECO_ODB)
