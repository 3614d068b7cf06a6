# Cooma-EEPP functional ECO

set platform $::env(PLATFORM_DIR)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Load both corners and the released routed layout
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
set db [ord::get_db]
source $::env(ECO_CONES)
puts "ECO: [llength $eco_cells] gates and [llength $eco_flops] flops to add, [llength $eco_ends] flop inputs to change"

# Note where every start cell stands, to check at the end that none has moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_count [dict size $start_places]

# Escape a netlist name as the database holds it
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error ECO 1 "no cell $name in the layout" }
  return $inst
}

# Route the whole layout globally, so that the edits below are routed against its congestion
source $platform/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# Create the added flops as scan flops, as the flow's swap does, each with a net on its output
set new_insts {}
set flop_peers [dict create]
foreach flop $eco_flops {
  lassign $flop name master pins peers
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    utl::error ECO 2 "added flop $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  set output [odb::dbNet_create $block "eco_q_[llength $new_insts]"]
  [$inst findITerm QN] connect $output
  lappend new_insts $inst
  dict set flop_peers [$inst getName] $peers
}

# Create the gates of the cones and their own nets
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error ECO 3 "could not create $name ($master)" }
  lappend new_insts $inst
}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# Find the layout's net for each net that the cones read: a flop's or macro's output, or an input port behind its buffer
set leaf_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind owner pin
  if {$kind eq "pin"} {
    set net [[[find_inst $owner] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $owner] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  if {$net eq "NULL"} { utl::error ECO 4 "$owner $pin has no net in the layout" }
  dict set leaf_net $name $net
}
proc cone_net {name} {
  if {[string match "leaf:*" $name]} { return [dict get $::leaf_net $name] }
  return [eco_net $name]
}

# Wire the gates
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  foreach pin_net $pins {
    lassign $pin_net pin net
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# Wire the added flops' data inputs
foreach flop $eco_flops {
  lassign $flop name master pins peers
  set inst [find_inst $name]
  foreach pin_net $pins {
    lassign $pin_net pin net
    if {$pin ne "QN"} { [$inst findITerm $pin] connect [cone_net $net] }
  }
}

# Move each changed flop input to its new cone, and remove the gates that are left driving nothing
set removed {}
proc remove_dead {net} {
  global removed
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "SDF*" [$master getName]] || [string match "ICG*" [$master getName]]} return
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
    }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
    return
  }
}
foreach end $eco_ends {
  lassign $end name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $net]
  remove_dead $old
}
puts "ECO: removed [llength $removed] gates that drove only the old flop inputs: [join $removed {, }]"

# Place each new cell at the middle of the start cells that it connects, cells fed only by new ones after them
proc centre_of {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed $start_places
set waiting $new_insts
for {set pass 0} {$pass < 10 && [llength $waiting]} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centre [centre_of $inst $placed]
    if {![llength $centre]} { lappend next $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $centre
  }
  set waiting $next
}
if {[llength $waiting]} { utl::error ECO 5 "[llength $waiting] new cells connect no placed cell" }

# Clock each added flop from the leaf of its nearest flop on the same clock, and give it scan enable from there
# The flop goes into that neighbour's scan chain just ahead of it, so the neighbour's shift path stays on one leaf.
foreach inst [lrange $new_insts 0 [expr {[llength $eco_flops] - 1}]] {
  lassign [$inst getLocation] x y
  set best ""
  foreach name [dict get $flop_peers [$inst getName]] {
    set peer [find_inst $name]
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set shift_in [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "ECO: [$inst getName] clocked by [[[$best findITerm CLK] getNet] getName], in the scan chain ahead of [$best getName]"
}
global_connect

# Repair the new nets' slew, capacitance and fanout, with the start cells and nets held as they are
estimate_parasitics -placement
set new_names [lmap inst $new_insts { $inst getName }]
set new_nets [lmap net [$block getNets] { if {[string match "eco_*" [$net getName]]} { $net getName } else continue }]
proc hold_start_cells {} {
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells $::new_names]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $::new_nets]
}
proc free_start_cells {} {
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]
}
hold_start_cells
repair_design
free_start_cells

# Time the new paths, and repair them only if one misses, since a timing repair also resizes cells that meet
proc report_new_ends {} {
  global eco_ends eco_flops
  set worst 0.0
  foreach end [concat [lmap end $eco_ends { lrange $end 0 1 }] [lmap flop $eco_flops { list [lindex $flop 0] D }]] {
    set pin [get_pins [db_name [join $end /]]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "ECO: %s setup %.1f hold %.1f" [join $end /] $setup $hold]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}
if {[report_new_ends] < 0} {
  hold_start_cells
  repair_timing -setup -hold -skip_pin_swap -skip_size_down
  free_start_cells
  report_new_ends
}

# List the new cells again, since the repair may have added or replaced some
set new_insts [lmap inst [$block getInsts] { if {![dict exists $start_places [$inst getName]]} { set inst } else continue }]
puts "ECO: [llength $new_insts] new cells after repair"

# Free the sites around the new cells by taking out the fill cells there, and only there
# Start cells stay locked while the new cells are legalized, so no start cell moves. Taps are fixed and stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {100 * $site_width}]
set reach_y [expr {4 * $row_height}]
set fillers_removed 0
foreach inst [$block getInsts] {
  if {![string match "FILLER*" [$inst getName]]} continue
  lassign [$inst getLocation] fx fy
  foreach new $new_insts {
    lassign [$new getLocation] x y
    if {abs($fx - $x) < $reach_x && abs($fy - $y) < $reach_y} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
puts "ECO: took out $fillers_removed fill cells around the new cells"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Stop if a start cell other than fill moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
    incr moved
    puts "ECO: moved or changed [$inst getName]"
  }
}
if {$moved} { utl::error ECO 6 "$moved start cells moved" }

# Reroute the nets whose pins changed
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# Refill the freed sites
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

# Count the change
puts "ECO: added [llength $new_insts] cells, removed [llength $removed] gates, refilled the sites of $fillers_removed fill cells, moved none"
write_db $::env(ECO_ODB)
