# Swap every flip-flop for its scan twin
#
# The kit's SDFH flops have only QN, like the DFFHQN flops that synthesis
# maps to, so D, CLK and QN carry over unchanged. SE goes to scan_en here and
# SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}

# Flops without a scan twin would leave holes in the chains.
if {[llength $others] > 0} {
  foreach name [lrange $others 0 19] {
    puts "scan swap: no scan twin for $name"
  }
  utl::error FLW 902 "scan swap: [llength $others] sequential cells have no scan twin"
}
if {[llength $flops] == 0} {
  utl::error FLW 903 "scan swap: no DFFHQN flip-flop found"
}

set count 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 904 "scan swap: SDFHx${drive}_ASAP7_75t_${vt} is not loaded"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr count
}

puts "scan swap: $count flip-flops now SDFH, SE on scan_en"
