# Static drop on one supply net with one level of the grid made ideal
#
# Set by the caller: IR_DEF, IR_POWER (instances.tsv of a sign-off power run),
# IR_NET, IR_SOURCES ("x y" in um per line, on M9), IR_IDEAL (a layer or cut
# name, or "none") and IR_OUT (the voltage file).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IR_DEF)

# kit resistances
# Ohms a square for wires and a cut for vias, as the sign-off run's drop
# analysis uses them. The level under study gets a thousandth of its value.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
  if {$layer eq $::env(IR_IDEAL)} {
    set value [expr {$value / 1000.0}]
  }
  [$tech findLayer $layer] setResistance $value
}

# supplies and instance power
set net [$block findNet $::env(IR_NET)]
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Macros draw the specification's 3.5 and 2 mW on top of their Liberty power.
set macro_watts {fakeram7_64x256 0.0035 fakeram_256x64 0.002}
set watts {}
set power [open $::env(IR_POWER)]
gets $power
while {[gets $power line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  dict set watts $name [expr {$total + ([dict exists $macro_watts $master] ? [dict get $macro_watts $master] : 0)}]
}
close $power
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name] && [dict get $watts $name] > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

# bump sites
# Each site feeds the M9 strap under it over the strap's width, as a square.
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    lappend straps [list [$box xMin] [$box xMax]]
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set sites [open $::env(IR_SOURCES)]
while {[gets $sites line] >= 0} {
  lassign $line x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach strap $straps {
    lassign $strap low high
    if {$x >= $low && $x <= $high} {
      set half [expr {($high - $low) / 2}]
      odb::dbBox_create $pin [$tech findLayer M9] $low [expr {$y - $half}] $high [expr {$y + $half}]
      break
    }
  }
}
close $sites
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
