# Cooma-EEPP hand-off abstract

set platform $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(HANDOFF_DIR)

# Load one corner alone, with the routed layout and its extraction
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# Write the corner's timing view
write_timing_model -library_name cooma_eepp_$corner $out_dir/cooma_eepp_$corner.lib
puts "Wrote $out_dir/cooma_eepp_$corner.lib"

# Write the LEF abstract once, from the slow session
if {$corner eq "slow"} {
  set lef_file $out_dir/cooma_eepp.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Split the outline into rectangles, one slab between each pair of corner heights
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rects {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $from x y0
      lassign $to x1 y1
      if {$x == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      set merged 0
      for {set i 0} {$i < [llength $rects]} {incr i} {
        lassign [lindex $rects $i] x0 y0 x1 y1
        if {$x0 == $left && $x1 == $right && $y1 == $low} {
          lset rects $i 3 $high
          set merged 1
        }
      }
      if {!$merged} {
        lappend rects [list $left $low $right $high]
      }
    }
  }
  set rect_lines [lmap rect $rects {
    format "     RECT  %s ;" [join [lmap value $rect { expr {$value / double($scale)} }]]
  }]
  puts "Outline in [llength $rects] rectangles: $rects"

  # Find the inner corner and how far the notch pins stand inside the notch edges
  set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
  set notch_x [lindex $xs 1]
  set notch_y [lindex $heights 1]
  set setback ""
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set gaps {}
        if {[$box yMin] >= $notch_y && $notch_x - [$box xMax] >= 0 && $notch_x - [$box xMax] < $scale / 2} {
          lappend gaps [expr {$notch_x - [$box xMax]}]
        }
        if {[$box xMin] >= $notch_x && $notch_y - [$box yMax] >= 0 && $notch_y - [$box yMax] < $scale / 2} {
          lappend gaps [expr {$notch_y - [$box yMax]}]
        }
        foreach gap $gaps {
          if {$setback eq "" || $gap < $setback} { set setback $gap }
        }
      }
    }
  }
  if {$setback eq ""} { set setback 0 }

  # Leave the strip between the notch pins and the notch edges open on the notch pins' layers,
  # because the decoder's wires cross it to reach the pins
  set box [$block getDieArea]
  set open_rects [list [list [$box xMin] [$box yMin] [$box xMax] [expr {$notch_y - $setback}]] \
    [list [$box xMin] [expr {$notch_y - $setback}] [expr {$notch_x - $setback}] [$box yMax]]]
  set open_lines [lmap rect $open_rects {
    format "     RECT  %s ;" [join [lmap value $rect { expr {$value / double($scale)} }]]
  }]
  set open_layers {M4 M5}
  puts "Notch pins stand [expr {$setback / double($scale)}] um inside the notch, left open on $open_layers"

  # Replace every full-box obstruction by the outline and add the OVERLAP shape last
  # The writer obstructs the whole bounding box on each layer, which hides the notch from the level above.
  # A reader whose technology lacks the OVERLAP layer, as the kit's does, drops the rest of the section after it.
  set box_values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($scale)} }]
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set written {}
  set in_obstruction 0
  set replaced 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    }
    if {$in_obstruction && [lindex $words 0] eq "RECT" && [llength $words] == 6} {
      set values [lrange $words 1 4]
      if {[lmap value $values { expr {double($value)} }] eq $box_values} {
        lappend written {*}[expr {$layer in $open_layers ? $open_lines : $rect_lines}]
        incr replaced
        continue
      }
    }
    if {$in_obstruction && [lindex $words 0] eq "END" && [llength $words] == 1} {
      lappend written "    LAYER OVERLAP ;" {*}$rect_lines
      set in_obstruction 0
    }
    lappend written $line
  }
  if {$replaced == 0} {
    utl::error FLW 921 "no full-box obstruction found in $lef_file"
  }
  set output [open $lef_file w]
  puts -nonewline $output [join $written "\n"]
  close $output
  puts "Wrote $lef_file with the outline on $replaced obstruction layers"
}
