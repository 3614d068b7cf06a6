# Static drop probe

set out_dir $::env(PROBE_DIR)
file mkdir $out_dir
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(PROBE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set sheet and cut resistances from the platform's resistance per micron and a reference width per layer
# M8 and M9 have no figure in the platform and take that of M7. With these values the probe gave sign-off's
# drop on flow run 34 to 0.01 mV.
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02
  M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
set widths {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.032 M9 0.032}
dict for {layer kohms} $per_um {
  [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0 * [dict get $widths $layer]}]
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# Read each instance's workload power from the power table
set table [open $::env(PROBE_POWER)]
gets $table
set watts {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
}
close $table

# Add the specification's full-rate power of each SRAM
set macro_mw {fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_128x64 1.2}
set annotated 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $master]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr annotated
}
if {$annotated != [dict size $watts]} {
  error "$annotated of [dict size $watts] instances of the power table found in the layout"
}
puts "Annotated $annotated instances"

# Feed each rail over its M9 straps, which become the only pins of the net
foreach name {VDD VSS} volts {0.63 0.0} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage $volts
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set boxes [lsort -unique $boxes]
  if {![llength $boxes]} {
    error "$name has no M9 strap"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${name}_probe] }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes { odb::dbBox_create $pin {*}$box }
  $pin setPlacementStatus FIRM
  puts "Fed $name over [llength $boxes] M9 straps"
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv
}
