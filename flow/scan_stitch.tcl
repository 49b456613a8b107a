# Scan chains by placement, and the scan_en tree
#
# Chain 15 holds the reg_clk flops and chains 0 to 14 the clk flops, in strips
# of equal count from west to east. No chain crosses a clock domain, so there
# is no lockup latch. Skew between gated branches of clk is left to hold
# repair, which sees the shift paths because the flow leaves scan_en free.
# The flow sources this inside a procedure, so shared variables use ::.

set block [ord::get_db_block]
set db [ord::get_db]
set repo [file dirname [file dirname [file normalize [info script]]]]
set clk_chain_count 15
set register_chain 15
set chain_count 16

proc stitch_error {message} {
  utl::error FLW 911 "scan stitch: $message"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_or_inverter {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Clock source of a net, through buffers, inverters and clock gates
proc clock_source {net} {
  set path {}
  set source ""
  while {$net ne "NULL"} {
    if {[info exists ::scan_clock_source($net)]} {
      set source $::scan_clock_source($net)
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach visited $path {
    set ::scan_clock_source($visited) $source
  }
  return $source
}

# Flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $inst
    }
    if {![is_buffer_or_inverter $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Synchronizer instances, by name from the RTL
set sync_names {}
set rtl_files [glob -nocomplain $repo/rtl/*.sv $repo/rtl/*.v]
if {[llength $rtl_files] == 0} {
  stitch_error "no RTL under $repo/rtl to find the synchronizers in"
}
foreach file $rtl_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  foreach {match name} [regexp -all -inline {\mpfb_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(} $text] {
    lappend sync_names $name
  }
}
set sync_names [lsort -unique $sync_names]
if {[llength $sync_names] == 0} {
  stitch_error "the RTL instantiates no pfb_sync"
}
set sync_pattern "^(.*?(?:^|\[./\])(?:[join $sync_names |])(?:\\\\?\\\[\[0-9\]+\\\\?\\\])?)\[./\]"

# Scan flops, their domains and synchronizer groups
set flops {}
set unplaced 0
array set group_members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {[llength $flops] == 0} {
  stitch_error "no SDFH flops; the swap after the floorplan has not run"
}
if {$unplaced > 0} {
  stitch_error "$unplaced of [llength $flops] flops are not placed; run this after a global placement"
}

array unset ::scan_domain
array unset ::scan_clock_source
foreach inst $flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk reg_clk}} {
    stitch_error "[$inst getName] is clocked from '$source', not from clk or reg_clk"
  }
  set ::scan_domain($inst) $source
  if {[regexp $sync_pattern [$inst getName] -> group]} {
    lappend group_members($group) $inst
  }
}
if {[array size group_members] == 0} {
  utl::warn FLW 912 "scan stitch: no flop lies in a synchronizer ([join $sync_names {, }])"
}

# Units: a lone flop, or a synchronizer's stages in shift order
set units {}
array set in_group {}
foreach group [array names group_members] {
  set members $group_members($group)
  set domain $::scan_domain([lindex $members 0])
  set previous {}
  foreach inst $members {
    if {$::scan_domain($inst) ne $domain} {
      stitch_error "synchronizer $group spans two clock domains"
    }
    set in_group($inst) 1
    set driver [driving_flop [[$inst findITerm D] getNet]]
    if {$driver ne "" && [lsearch -exact $members $driver] >= 0} {
      set previous_of($inst) $driver
    }
  }
  set first {}
  foreach inst $members {
    if {![info exists previous_of($inst)]} {
      lappend first $inst
    }
  }
  if {[llength $first] != 1} {
    stitch_error "synchronizer $group has no single first stage"
  }
  set order $first
  while {[llength $order] < [llength $members]} {
    set next ""
    foreach inst $members {
      if {[info exists previous_of($inst)] && $previous_of($inst) eq [lindex $order end]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      stitch_error "synchronizer $group is not one line of stages"
    }
    lappend order $next
  }
  set group_order($group) $order
  set x 0
  set y 0
  foreach inst $order {
    lassign [inst_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set size [llength $order]
  lappend units [list [expr {$x / $size}] [expr {$y / $size}] $domain $order]
}
foreach inst $flops {
  if {![info exists in_group($inst)]} {
    lassign [inst_center $inst] x y
    lappend units [list $x $y $::scan_domain($inst) [list $inst]]
  }
}

# Walk of one strip: north on the west half, south on the east half, in
# bands that alternate direction to keep each hop short.
set ::scan_band_height [expr {2 * [$block getDefUnits]}]
proc band_walk {units north} {
  set banded {}
  foreach unit $units {
    set band [expr {int([lindex $unit 1] / $::scan_band_height)}]
    set sign [expr {($band % 2) == 0 ? 1 : -1}]
    lappend banded [list $band [expr {$sign * [lindex $unit 0]}] $unit]
  }
  set banded [lsort -real -index 1 $banded]
  set banded [lsort -integer -index 0 $banded]
  if {!$north} {
    set banded [lreverse $banded]
  }
  set walk {}
  foreach entry $banded {
    lappend walk [lindex $entry 2]
  }
  return $walk
}

proc strip_walk {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {([llength $units] + 1) / 2}]
  return [concat [band_walk [lrange $units 0 [expr {$half - 1}]] 1] \
                 [band_walk [lrange $units $half end] 0]]
}

# A flop fed straight from the other clock domain is a synchronizer's first
# stage whatever its name, so it never ends a chain.
proc crossing_receiver {inst} {
  set source [driving_flop [[$inst findITerm D] getNet]]
  return [expr {$source ne "" && $::scan_domain($source) ne $::scan_domain($inst)}]
}

proc guard_tail {walk} {
  if {[llength $walk] > 1 && [crossing_receiver [lindex $walk end 3 end]]} {
    set walk [lreplace $walk end-1 end [lindex $walk end] [lindex $walk end-1]]
  }
  return $walk
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 3]
  }
  return $flops
}

set clk_units {}
set reg_units {}
foreach unit $units {
  if {[lindex $unit 2] eq "clk"} {
    lappend clk_units $unit
  } else {
    lappend reg_units $unit
  }
}
if {[llength $reg_units] == 0 || [llength $clk_units] < $clk_chain_count} {
  stitch_error "[llength $reg_units] reg_clk and [llength $clk_units] clk units cannot fill the chains"
}

# Chain order by strips of equal flop count
set chains($register_chain) [unit_flops [guard_tail [strip_walk $reg_units]]]
set clk_units [lsort -real -index 0 $clk_units]
set total [llength [unit_flops $clk_units]]
set strips {}
set strip {}
set count 0
foreach unit $clk_units {
  lappend strip $unit
  incr count [llength [lindex $unit 3]]
  if {[llength $strips] < $clk_chain_count - 1 \
      && $count >= round(double($total) * ([llength $strips] + 1) / $clk_chain_count)} {
    lappend strips [unit_flops [guard_tail [strip_walk $strip]]]
    set strip {}
  }
}
lappend strips [unit_flops [guard_tail [strip_walk $strip]]]
if {[llength $strips] != $clk_chain_count} {
  stitch_error "the clk flops filled [llength $strips] chains, not $clk_chain_count"
}

# Strips go to chains 0 to 14 from west to east, or in the order of the scan
# pins once those are placed.
set clk_chains {}
set pin_x {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index == $register_chain} {
    continue
  }
  lappend clk_chains $index
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    stitch_error "the design has no port scan_in\[$index\]"
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend pin_x [list $index [[lindex [$bpin getBoxes] 0] xMin]]
      break
    }
  }
}
if {[llength $pin_x] == $clk_chain_count} {
  set clk_chains [lmap entry [lsort -integer -index 1 $pin_x] {lindex $entry 0}]
}
foreach index $clk_chains order $strips {
  set chains($index) $order
}

# Stitch
proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < $chain_count} {incr index} {
  set order $chains($index)

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  foreach inst $order {
    attach [$inst findITerm SI] $previous_net
    set previous_net [output_net $inst]
  }

  # The RTL ties scan_out low; the tie cell goes with its net.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    stitch_error "the design has no port scan_out\[$index\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set driver [output_iterm $old_net]
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq [$out_port getName]} {
      # Synthesis may use the port's net as its constant elsewhere too.
      $old_net rename "scan_out_${index}_constant"
    }
  }
  if {[llength [$previous_net getBTerms]] == 0} {
    $out_port connect $previous_net
  } else {
    # The last flop also drives a functional output: give scan_out a buffer.
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $out_port connect $out_net
    lassign [inst_center $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
}

# scan_en tree
#
# The SE pins of every flop and clock gate are clustered by place and driven
# from a tree of buffers, so that repair does not have to build one from a
# single net of some 15,000 loads. The buffers are dont_touch because the
# timing-driven placement removes buffers it did not insert.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set sinks {}
set old_buffers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master_name]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  set reached 0
  set inversions 0
  while {$net ne "NULL"} {
    if {$net eq $scan_enable_net} {
      set reached 1
      break
    }
    set driver [output_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    incr inversions [expr {$kind eq "INV"}]
    lappend old_buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached || $inversions % 2} {
    stitch_error "SE of [$inst getName] is not driven from scan_en"
  }
  lassign [inst_center $inst] x y
  lappend sinks [list $x $y $iterm]
}

# Groups of at most limit items by recursive cuts of the longer side
proc clusters {items limit} {
  set groups [expr {([llength $items] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set cut [expr {round(double([llength $items]) * ($groups / 2) / $groups)}]
  return [concat [clusters [lrange $items 0 [expr {$cut - 1}]] $limit] \
                 [clusters [lrange $items $cut end] $limit]]
}

set tree_buffers {}
set level 0
while {$level == 0 || [llength $sinks] > 1} {
  if {$level == 6} {
    stitch_error "the scan_en tree did not close in six levels"
  }
  set master_name [lindex {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R} $level]
  if {$master_name eq ""} {
    set master_name BUFx12f_ASAP7_75t_R
  }
  set master [$db findMaster $master_name]
  set limit [expr {$level == 0 ? 24 : 12}]
  set drivers {}
  set group_index 0
  foreach group [clusters $sinks $limit] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    # Nets take their own names, since netlist readers refuse a net and a cell
    # of the same name.
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      attach [lindex $item 2] $net
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {int($x / [llength $group])}]
    set y [expr {int($y / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr group_index
  }
  set sinks $drivers
  incr level
}
attach [lindex $sinks 0 2] $scan_enable_net
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# Old buffers of scan_en that now drive nothing go, from the leaves up.
set old_buffers [lsort -unique $old_buffers]
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    } else {
      lappend kept $inst
    }
  }
  set old_buffers $kept
}

# Checks and report
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set report [open $report_dir/scan_chains.rpt w]
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set order $chains($index)
  set last [lindex $order end]
  if {[regexp $sync_pattern [$last getName] -> group] && [lindex $group_order($group) end] ne $last} {
    stitch_error "chain $index ends inside synchronizer $group"
  }
  if {[crossing_receiver $last]} {
    stitch_error "chain $index ends on [$last getName], which samples the other clock domain"
  }
  set domain $::scan_domain([lindex $order 0])
  foreach inst $order {
    if {$::scan_domain($inst) ne $domain} {
      stitch_error "chain $index mixes clock domains"
    }
  }
  puts $report "chain $index domain $domain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr stitched [llength $order]
  puts "scan stitch: chain $index ($domain) [llength $order] flops, ends [[lindex $order end] getName]"
}
close $report
if {$stitched != [llength $flops]} {
  stitch_error "$stitched of [llength $flops] flops are in a chain"
}
puts "scan stitch: $stitched flops in $chain_count chains, no lockup latch, [llength $tree_buffers] buffers on scan_en"
