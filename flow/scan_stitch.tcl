# Cooma-EEPP scan chains

set block [ord::get_db_block]
set chains_on_clk 15
set band_height [ord::microns_to_dbu 5.4]

# Place roughly, so that the chains can follow the cells
global_placement -skip_io -density [place_density_with_lb_addon]

# Trace a pin back through buffers, inverters and clock gates to the port that drives it
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {none {}}
}

# Sort the scan flops by clock
set flops [dict create clk {} ring_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  lassign [source_of [$inst findITerm CLK]] kind clock
  if {$kind ne "port" || ![dict exists $flops $clock]} {
    utl::error FLW 921 "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops $clock $inst
  dict set domain_of [$inst getName] $clock
}

# Find the flops that feed a pin within a few gates
proc flops_feeding {iterm levels} {
  set found {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Mark as first stages the flops fed by a flop of the other clock, which takes in those behind a reset gate
set first_stage [dict create]
dict for {clock insts} $flops {
  foreach inst $insts {
    foreach driver [flops_feeding [$inst findITerm D] 3] {
      if {[dict get $domain_of [$driver getName]] ne $clock} {
        dict set first_stage [$inst getName] 1
        break
      }
    }
  }
}
puts "Scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk, [dict size $first_stage] synchronizer first stages"

# Order a group of flops in bands across the group, each band in turn from the other end
proc order_by_bands {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Keep a synchronizer's first stage off the end of a chain
proc end_on_plain_flop {chain first_stage} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 922 "a scan chain holds only synchronizer first stages"
}

# Split the clk flops into vertical strips of equal count, one chain each
set by_x [lsort -integer -index 0 [lmap inst [dict get $flops clk] { list [lindex [$inst getLocation] 0] $inst }]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  set from [expr {$chain * $total / $chains_on_clk}]
  set to [expr {($chain + 1) * $total / $chains_on_clk - 1}]
  set strip [lmap item [lrange $by_x $from $to] { lindex $item 1 }]
  lappend chains [end_on_plain_flop [order_by_bands $strip $band_height] $first_stage]
}
lappend chains [end_on_plain_flop [order_by_bands [dict get $flops ring_clk] $band_height] $first_stage]

# Give a pin a net, making one if it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take a port off its old driver and remove the cells left without loads
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "scan_q_[$flop getId]"]
  }
  free_output_port $scan_out
  $scan_out connect $net
  puts "Chain $index: [llength $chain] flops on [dict get $domain_of [[lindex $chain 0] getName]]"
  incr index
}

# Walk each chain back from scan_out and check its length, clock and last flop
proc check_chain {block index expected domain_of first_stage} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {$net eq "NULL"} { utl::error FLW 923 "chain $index is open after $length flops" }
    if {[llength [lsearch -all -inline [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in*"]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "SDFH*" [[$driver getMaster] getName]]} {
      utl::error FLW 924 "chain $index meets a cell that is no scan flop after $length flops"
    }
    if {$last eq ""} { set last [$driver getName] }
    dict set clocks [dict get $domain_of [$driver getName]] 1
    incr length
    set net [[$driver findITerm SI] getNet]
  }
  if {$length != $expected || [dict size $clocks] != 1 || [dict exists $first_stage $last]} {
    utl::error FLW 925 "chain $index: $length of $expected flops, clocks [dict keys $clocks], last $last"
  }
}
set index 0
foreach chain $chains {
  check_chain $block $index [llength $chain] $domain_of $first_stage
  incr index
}
puts "Checked [llength $chains] chains from scan_out back to scan_in"
