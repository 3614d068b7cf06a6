# Cooma-EEPP placement density release

# Remove the density limits of global placement before the cells are legalized, because the legalizer reads such a
# limit as a hard blockage over the taps and end caps beneath it
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed density limits"

# Buffer and keep every port
# Timing-driven global placement and the repairs may take out the buffer between a port and its logic. On flow runs
# 67 to 71 ring_in[4] met an AND2 directly, and sign-off's electrical check fails a port without a buffer. Each data
# input that reaches more than one cell or a cell other than a buffer, and each output that another cell drives, gets a
# buffer of its own here, and every port buffer is kept dont_touch, so that no later repair takes it out.
set clocks {clk ring_clk}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clocks || [$net getSigType] in {POWER GROUND}} continue
  set loads {}
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend loads $iterm
      set buffer $inst
    } elseif {[$iterm isOutputSignal]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} continue
  set single [expr {[$bterm getIoType] ne "INPUT" || [llength $loads] == 1}]
  if {$single && [string match BUF* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
    incr kept
    continue
  }
  set name port_buffer_$added
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name $name -net_name ${name}_net]
    puts "Buffered input [$bterm getName], which reached [llength $loads] loads directly"
  } else {
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net]
    puts "Buffered output [$bterm getName], which [[$buffer getMaster] getName] drove directly"
  }
  incr added
  incr kept
}
puts "Kept $kept port buffers, $added of them added here"
