# Five-cycle read slack by lane and bank

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(LAYOUT_DEF)
set spef $::env(LAYOUT_SPEF)
set lanes 4

# Load the slow corner, the layout and the constraints
foreach lib [glob $platform/lib/NLDM/*LVT_SS*.lib* $platform/lib/NLDM/*SLVT_SS*.lib* $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] { read_lef $lef }
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc worst {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} { return "none" }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  return [format "%.1f" [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]]
}

# Group the crossbar registers by bank and lane from their bit index
proc group {pattern width} {
  set groups {}
  foreach cell [get_cells $pattern] {
    if {[regexp {\[([0-9]+)\]} [get_full_name $cell] -> index]} {
      dict lappend groups [expr {$index / $width}] $cell
    }
  }
  return $groups
}
set addresses [group u_crossbar.bank_request_addr* 8]
set reads [group u_crossbar.bank_read* 128]
set returns [group u_crossbar.lane_return* 128]

# Report each stage of each lane and bank pair
puts [format "%-5s %-5s %8s %8s %8s %8s %8s" lane bank edge1 edge2 edge3 edge4 edge5]
set failures 0
set worst_slack ""
set worst_place ""
for {set lane 0} {$lane < $lanes} {incr lane} {
  set request [get_cells "g_lane?$lane?.u_lane.req_row*"]
  set record [get_cells "g_lane?$lane?.u_lane.record_*"]
  set returned [expr {[dict exists $returns $lane] ? [dict get $returns $lane] : {}}]
  for {set bank 0} {$bank < 8} {incr bank} {
    set address [expr {[dict exists $addresses $bank] ? [dict get $addresses $bank] : {}}]
    set read [expr {[dict exists $reads $bank] ? [dict get $reads $bank] : {}}]
    set macro [get_cells "u_crossbar.g_bank?$bank?.u_sram.u_macro"]
    set row {}
    lappend row [worst $request $address]
    lappend row [worst $address [get_pins -of_objects $macro -filter "direction == input"]]
    lappend row [worst $macro $read]
    lappend row [worst $read $returned]
    lappend row [worst $returned $record]
    set edge 0
    foreach value $row {
      incr edge
      if {$value eq "none" || $value < 0} { incr failures }
      if {$value ne "none" && ($worst_slack eq "" || $value < $worst_slack)} {
        set worst_slack $value
        set worst_place "lane $lane, bank $bank, edge $edge"
      }
    }
    puts [format "%-5d %-5d %8s %8s %8s %8s %8s" $lane $bank {*}$row]
  }
}
puts "worst stage: $worst_slack ps at $worst_place"
if {$failures} {
  puts "FAIL: $failures stages without a path or with negative slack"
  exit 1
}
puts "PASS: every stage of every lane and bank pair meets the slow corner"
