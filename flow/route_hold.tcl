# Cooma-EEPP timing repair on the routed layout

set block [ord::get_db_block]

# Give the repair the flow's hold margin, since the routing stage does not pass HOLD_SLACK_MARGIN on
set margin 10
set ::env(HOLD_SLACK_MARGIN) $margin

# Extract the routed wires and time both corners with them
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set before [worst_slack -min]
set setup_before [worst_slack -max]
puts [format "Routed hold before repair: %.1f ps, setup %.1f ps" $before $setup_before]

# Repair hold where extraction took the margin that the repair after global routing left by its estimate, and the
# few setup misses left. On flow run 79 that repair left 10.0 ps of hold and the extracted layout 6.7 ps, and on flow
# run 72 3.2 ps. Flow run 82 ended with six ends from the correlator into the ranking at up to -3.4 ps.
if {$before < $margin || $setup_before < 0} {
  global_route -start_incremental

  # Hold every placed cell where it stands, so that only the new buffers are placed, and note each cell's master
  set held {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Repair the setup misses left, then insert LVT hold buffers, the kit's HB cells among them
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer" -verbose
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

  # Let the resized cells move with the new ones, since their new width may overlap a neighbour
  proc place_changed {held masters} {
    foreach inst $held {
      if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    foreach inst $held {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
  }
  place_changed $held $masters

  # Mend slew and capacitance with wires estimated from the placement, since the hold repair sized the new buffers
  # without their wires. On flow run 83 eleven of its buffers broke the slew limit at sign-off, up to 451 ps.
  estimate_parasitics -placement
  repair_design
  place_changed $held $masters
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the nets of the new and resized cells again
  set touched [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "Inserted $added buffers and resized $resized cells, rerouting [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_hold.rpt
  detailed_route {*}$::all_args

  # Time the result with the new wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "Routed hold after repair: %.1f ps, setup %.1f ps" [worst_slack -min] [worst_slack -max]]
}
file delete $spef
