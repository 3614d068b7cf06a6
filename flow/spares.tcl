# Cooma-EEPP spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare mix of one cluster: type, master, count and the tie that holds its inputs.
# Masking a register input takes one AND2 or OR2 a bit and a few gates for its condition, so these lead the mix.
# Each gate's inputs are tied to the state in which the SS Liberty gives it the least leakage.
set mix {
  and2  AND2x2_ASAP7_75t_L  5 lo
  or2   OR2x2_ASAP7_75t_L   3 hi
  inv   INVx1_ASAP7_75t_L   3 lo
  nand2 NAND2x1_ASAP7_75t_L 2 lo
  nor2  NOR2x1_ASAP7_75t_L  2 hi
  xor2  XOR2x1_ASAP7_75t_L  1 lo
  xnor2 XNOR2x1_ASAP7_75t_L 1 lo
  aoi21 AOI21x1_ASAP7_75t_L 1 hi
  oai21 OAI21x1_ASAP7_75t_L 1 lo
  aoi22 AOI22x1_ASAP7_75t_L 1 lo
  oai22 OAI22x1_ASAP7_75t_L 1 lo
  buf   BUFx4_ASAP7_75t_L   1 hi
  sdf   SDFHx1_ASAP7_75t_L  2 lo
}
set tie_masters {lo TIELOx1_ASAP7_75t_L L hi TIEHIx1_ASAP7_75t_L H}
set cluster_cells 2
foreach {type master count tie} $mix {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 941 "spare master $master is not in the libraries" }
  incr cluster_cells $count
}

# Count the standard cells and measure the rows
set standard_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in $standard_types} { incr cell_count }
}
set row_area 0.0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set core [$block getCoreArea]
puts "Spares: $cell_count standard cells, [format %.0f $row_area] um2 of rows in [llength $segments] segments\
  around $macro_count macros, core [expr {[$core getDX] / $dbu}] x [expr {[$core getDY] / $dbu}] um"

# Size the spares at 1% of the standard cells
set cluster_count [expr {max(1, round(0.01 * $cell_count / $cluster_cells))}]

# Weigh the placed logic in bins of 20 rows
set bin [expr {20 * $row_height}]
set bins [dict create]
set unit_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $standard_types} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] weight sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} weight sum_x sum_y
  }
  dict set bins $key [list [expr {$weight + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  if {[string match SDFH* [$master getName]] &&
      [regexp {^(u_flip|u_scheduler|u_config|u_ring|g_lane\\?\[\d+\\?\]|u_builder)\.} [$inst getName]]} {
    lappend unit_registers [list $x $y]
  }
}
set points {}
dict for {key value} $bins {
  lassign $value weight sum_x sum_y
  lappend points [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}
puts "Spares: [llength $points] bins of logic, [llength $unit_registers] registers in the units that need spares near"

# Return the index of the nearest centre and its Manhattan distance
proc nearest_centre {x y centres} {
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Cluster the bins by weighted k-means, seeded at the heaviest bin and then at the bin
# with the largest weight times squared distance to the seeds so far
proc weighted_kmeans {points count} {
  set heaviest [lindex [lsort -real -decreasing -index 2 $points] 0]
  set centres [list [lrange $heaviest 0 1]]
  while {[llength $centres] < $count} {
    set best ""
    set best_score -1
    foreach point $points {
      lassign $point x y weight
      set distance [lindex [nearest_centre $x $y $centres] 1]
      set score [expr {$weight * double($distance) * $distance}]
      if {$score > $best_score} {
        set best [list $x $y]
        set best_score $score
      }
    }
    lappend centres $best
  }
  set assignment {}
  for {set round 0} {$round < 50} {incr round} {
    set next_assignment [lmap point $points { lindex [nearest_centre {*}[lrange $point 0 1] $centres] 0 }]
    if {$next_assignment eq $assignment} break
    set assignment $next_assignment
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $points index $assignment {
      lassign $point x y weight
      lassign [lindex $sums $index] sum_weight sum_x sum_y
      lset sums $index [list [expr {$sum_weight + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_weight sum_x sum_y
      if {$sum_weight > 0} {
        lset centres $index [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]]
      }
      incr index
    }
  }
  return $centres
}

# Collect the macros grown by their halo, and the placement blockages
set halo 0
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
}
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Spares: [llength $blocked] macro and blockage areas kept clear"

# Move a centre to the nearest row segment where a whole cluster fits inside the core, clear of macros, halos and blockages
set cluster_rows 4
set cluster_width [expr {round(3.5 * $dbu)}]
proc snap_to_rows {x y segments width height core blocked} {
  set best ""
  set best_distance 0
  foreach segment $segments {
    lassign $segment x_min x_max y_row
    if {$x_max - $x_min < 2 * $width} continue
    set snapped_x [expr {min(max($x, $x_min + $width / 2), $x_max - $width / 2)}]
    set distance [expr {abs($x - $snapped_x) + abs($y - $y_row)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set left [expr {$snapped_x - $width / 2}]
    set right [expr {$snapped_x + $width / 2}]
    set bottom [expr {$y_row - $height / 2}]
    set top [expr {$y_row + $height / 2}]
    if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} continue
    set clear 1
    foreach box $blocked {
      lassign $box box_left box_bottom box_right box_top
      if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set best [list $snapped_x $y_row]
    set best_distance $distance
  }
  if {$best eq ""} { utl::error FLW 944 "no row has room for a spare cluster" }
  return $best
}

# Find the farthest unit register from every centre
proc farthest_register {registers centres} {
  set worst 0
  foreach register $registers {
    set distance [lindex [nearest_centre {*}$register $centres] 1]
    if {$distance > $worst} { set worst $distance }
  }
  return $worst
}

# Add clusters until every unit register has a centre within the reach, less room for the cluster's own spread.
# The reach, 32.6 um, is the wire that a spare gate in a register's input can take at SS in 15% of the 666 ps cycle
# of the 1.5 GHz grade, the shorter of the two grades' cycles.
set reach [expr {round(32.6 * $dbu)}]
set cover [expr {$reach - round(5.0 * $dbu)}]
while {1} {
  set centres [lmap centre [weighted_kmeans $points $cluster_count] {
    snap_to_rows {*}$centre $segments $cluster_width [expr {$cluster_rows * $row_height}] $core $blocked
  }]
  set worst [farthest_register $unit_registers $centres]
  puts "Spares: $cluster_count clusters, farthest unit register [format %.1f [expr {double($worst) / $dbu}]] um from a cluster"
  if {$worst <= $cover} break
  if {$cluster_count >= 99} { utl::error FLW 942 "99 spare clusters leave a unit register beyond the reach" }
  incr cluster_count
}

# Find the row segment of a point, for the orientation of the cells placed there
proc row_orient {x y segments} {
  foreach segment $segments {
    lassign $segment x_min x_max y_row orient
    if {$y_row == $y && $x >= $x_min && $x <= $x_max} { return $orient }
  }
  return R0
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Tell whether a flop of another clock feeds a pin within three gates, as the scan stitch marks synchronizer first stages
proc fed_across_clocks {iterm clock} {
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
          if {[clock_port [$inst findITerm CLK]] ne $clock} { return 1 }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Collect the clk flops of the scan chains
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  if {[clock_port [$inst findITerm CLK]] ne "clk"} continue
  lappend chain_flops $inst
}
set clock_net [[$block findBTerm clk] getNet]
puts "Spares: [llength $chain_flops] clk flops in the scan chains"

# Create the clusters
set spare_area 0.0
set type_counts [dict create]
set taken [dict create]
set first_stages_passed 0
set index 0
foreach centre $centres {
  incr index
  set cluster [format %02d $index]
  lassign $centre centre_x centre_y

  # Make the tie cells and their nets
  set ties [dict create]
  set cells {}
  foreach {level master pin} $tie_masters {
    set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_tie$level"]
    set net [odb::dbNet_create $block "spare_${cluster}_$level"]
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    dict set ties $level $net
    lappend cells $tie
  }

  # Make the gates and flops, inputs on their ties
  foreach {type master count tie} $mix {
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${type}_$k"]
      dict incr type_counts $type
      lappend cells $inst
      if {$type eq "sdf"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
      }
      $inst setDoNotTouch 1
    }
  }

  # Lay the cluster out in rows of the cluster's width around its centre
  set left [expr {$centre_x - $cluster_width / 2}]
  set row 0
  set x $left
  foreach inst $cells {
    set master [$inst getMaster]
    if {$x > $left && $x + [$master getWidth] > $left + $cluster_width} {
      incr row
      set x $left
    }
    set y [expr {$centre_y + ($row - $cluster_rows / 2) * $row_height}]
    $inst setOrient [row_orient $x $y $segments]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set x [expr {$x + [$master getWidth]}]
  }
  if {$row >= $cluster_rows} { utl::error FLW 945 "cluster $cluster needs [expr {$row + 1}] rows of $cluster_rows" }

  # Tie D low, clock the spare flops from the clk root and put each into the chain ahead of its nearest clk chain flop.
  # The tree builder then balances them with the rest, and an ECO that uses one changes neither the clock tree
  # nor the chains. A synchronizer first stage is passed over, so that no spare comes ahead of one.
  foreach inst $cells {
    if {![string match "spare_*_sdf_*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set by_distance [lsort -integer -index 0 [lmap flop $chain_flops {
      lassign [$flop getLocation] flop_x flop_y
      list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
    }]]
    set target ""
    foreach candidate $by_distance {
      set flop [lindex $candidate 1]
      if {[dict exists $taken [$flop getName]]} continue
      if {[fed_across_clocks [$flop findITerm D] clk]} {
        incr first_stages_passed
        continue
      }
      set target $flop
      break
    }
    if {$target eq ""} { utl::error FLW 943 "no clk chain flop is left for [$inst getName]" }
    dict set taken [$target getName] 1
    [$inst findITerm D] connect [dict get $ties lo]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$target findITerm SE] getNet]
    set chain_net [[$target findITerm SI] getNet]
    [$target findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    set out [odb::dbNet_create $block "[$inst getName]_out"]
    [$inst findITerm QN] connect $out
    [$target findITerm SI] connect $out
  }

  # Fix the tie nets once every spare input is on them
  dict for {level net} $ties { $net setDoNotTouch 1 }
  puts "Spares: cluster $cluster at ([format %.2f [expr {double($centre_x) / $dbu}]], [format %.2f [expr {double($centre_y) / $dbu}]]) um, [llength $cells] cells"
}
global_connect

# Summarize
set spare_count [expr {$cluster_count * $cluster_cells}]
puts "Spares: $cluster_count clusters of $cluster_cells cells, $spare_count cells\
  ([format %.2f [expr {100.0 * $spare_count / $cell_count}]]% of $cell_count), [format %.1f $spare_area] um2"
puts "Spares by type: [join [lmap {type count} $type_counts { list $type $count }] {, }], tielo $cluster_count, tiehi $cluster_count"
puts "Spares: $first_stages_passed synchronizer first stages passed over in the chains"
puts "Spares: rows [format %.1f%%\
  [expr {100.0 * $cell_area / $row_area}]] used without spares, [format %.1f%% [expr {100.0 * ($cell_area + $spare_area) / $row_area}]] with them"
