# Cooma-EEPP LEF abstract read back

set lef_file $::env(HANDOFF_DIR)/cooma_eepp.lef
set report_dir $::env(REPORT_DIR)

# Read the abstract on the kit's own technology
read_lef $::env(TECH_LEF)
read_lef $lef_file
set master [[ord::get_db] findMaster cooma_eepp]
if {$master eq "NULL"} {
  error "$lef_file holds no cooma_eepp"
}
if {[$master getType] ne "BLOCK"} {
  error "cooma_eepp is of class [$master getType], not BLOCK"
}
set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Take the outline from the OVERLAP obstruction
# The kit's technology leaves the OVERLAP layer commented out, so the reader drops these shapes and they are read from the text.
set input [open $lef_file]
set text [read $input]
close $input
if {![regexp {LAYER OVERLAP ;((?:\s+RECT[^;]*;)+)} $text -> overlap_text]} {
  error "$lef_file has no OVERLAP obstruction"
}
set outline {}
foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $overlap_text] {
  lappend outline [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
}
set area 0
foreach rect $outline {
  lassign $rect x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Test whether a point lies inside the outline
proc inside {outline x y} {
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Test whether a box lies inside the outline, whose rectangles do not overlap
proc within {outline box} {
  lassign $box bx0 by0 bx1 by1
  set covered 0
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
    set height [expr {min($by1, $y1) - max($by0, $y0)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  return [expr {$covered == ($bx1 - $bx0) * ($by1 - $by0)}]
}

set failures {}
set report [open $report_dir/lef_readback.txt w]
puts $report [format "size %.3f x %.3f um, outline %.1f um2 in %d rectangles, box %.1f um2" \
  [expr {$width / double($scale)}] [expr {$height / double($scale)}] [expr {$area / double($scale) ** 2}] \
  [llength $outline] [expr {$width * $height / double($scale) ** 2}]]

# Check that every obstruction stays inside the outline
set obstruction_layers {}
foreach box [$master getObstructions] {
  dict set obstruction_layers [[$box getTechLayer] getName] 1
  if {![within $outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    lappend failures "obstruction on [[$box getTechLayer] getName] leaves the outline"
  }
}
puts $report "obstructions on [join [dict keys $obstruction_layers] { }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstruction_layers $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

# Read the netlist's ports, kept by the constraint read-back
set ports {}
set input [open $report_dir/ports.txt]
foreach line [split [string trim [read $input]] "\n"] {
  dict set ports {*}$line
}
close $input

# Check each signal pin's layer and place on the outline edge
# A pin is on the edge when a point just outside one of its sides lies outside the outline, or when an open strip
# on its layer, at most 0.1 um long, leads from that side to the outside.
set layer_obstructions [dict create]
foreach layer {M1 M2 M3 M4 M5 M6 M7} { dict set layer_obstructions $layer {} }
foreach box [$master getObstructions] {
  dict lappend layer_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc reach {outline obstructions x y dx dy} {
  set limit [expr {round(0.1 * $::scale)}]
  set step [expr {max(1, $limit / 100)}]
  for {set distance 0} {$distance <= $limit} {incr distance $step} {
    set px [expr {$x + $dx * $distance}]
    set py [expr {$y + $dy * $distance}]
    if {![inside $outline $px $py]} {
      return $distance
    }
    foreach box $obstructions {
      lassign $box bx0 by0 bx1 by1
      if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
        return ""
      }
    }
  }
  return ""
}
set edges {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies $name $term
    continue
  }
  if {![dict exists $ports $name]} {
    lappend failures "pin $name is not a port of the netlist"
    continue
  }
  dict unset ports $name
  set boxes [concat {*}[lmap mpin [$term getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    lappend failures "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {![regexp {^M[1-7]$} $layer]} {
      lappend failures "pin $name is on $layer, outside the signal layers M1 to M7"
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    set side ""
    foreach {direction dx dy x y} [list W -1 0 [expr {$x0 - 1}] $ym E 1 0 [expr {$x1 + 1}] $ym \
                                      S 0 -1 $xm [expr {$y0 - 1}] N 0 1 $xm [expr {$y1 + 1}]] {
      set gap [reach $outline [dict get $layer_obstructions $layer] $x $y $dx $dy]
      if {$gap ne ""} {
        set side [expr {$direction in {W E} ? "$direction x=[expr {($direction eq "W" ? $x0 : $x1) / double($scale)}]" \
          : "$direction y=[expr {($direction eq "S" ? $y0 : $y1) / double($scale)}]"}]
        if {$gap > 0} {
          append side " [format %.3f [expr {$gap / double($scale)}]] um in"
        }
        break
      }
    }
    if {![within $outline [list $x0 $y0 $x1 $y1]] || $side eq ""} {
      lappend failures "pin $name is not on the outline edge"
      continue
    }
    dict incr edges "$side $layer"
  }
}
if {[dict size $ports]} {
  lappend failures "ports without a pin: [dict keys $ports]"
}
dict for {edge count} $edges {
  puts $report [format "pins facing %-24s %4d" $edge $count]
}

# Check the supply pins, which must be straps on the top layer
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend failures "no supply pin $name"
    continue
  }
  set term [dict get $supplies $name]
  if {[$term getSigType] ne $type} {
    lappend failures "$name is [$term getSigType], not $type"
  }
  set centres {}
  set layers {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![within $outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend failures "$name strap leaves the outline"
      }
    }
  }
  set centres [lsort -integer $centres]
  set pitches [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]
  if {[dict keys $layers] ne "M9"} {
    lappend failures "$name is on [dict keys $layers], not on M9 alone"
  }
  puts $report [format "supply %s %s on %s, %d straps, pitch %.2f um" $name $type [join [dict keys $layers] ,] \
    [llength $centres] [expr {[llength $pitches] ? [tcl::mathfunc::min {*}$pitches] / double($scale) : 0}]]
}
close $report
puts [exec cat $report_dir/lef_readback.txt]
if {[llength $failures]} {
  error "LEF read-back: [join [lrange $failures 0 9] {; }]"
}
puts "LEF read-back PASS"
