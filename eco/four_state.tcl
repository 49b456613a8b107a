# B0 functional ECO: the core reset opens the bank timers' clock gates
#
# The timers' counters reset through their own gated clock, whose enable is
# the OR of the counters. In a four-state simulation the counters start
# unknown, so the enable stays unknown and the counters never take their
# reset. The gate that drives each enable (an inverter, or a NAND2 in one
# channel) becomes a NAND with the reset as one more input, which is
# enable | !rst_n. The next state of every counter stays as it was, since the
# gate only ever closes with all the counters at zero, which is their reset
# value. The hold and transition rounds that follow repair what the new reset
# path needs.
#
# Each gate takes the reset from the net of rst_n's own polarity that gives
# the earliest arrival at the gate, counted at SS in the functional mode on
# A0's extracted parasitics: the arrival at the net's driver plus a wire cost
# per um from the gate to the net's nearest pin, among the nets within a
# radius. The nearest net alone lay deep in the repaired reset tree and made
# the reset path to channel 2's gate the worst setup path (+9.5 ps at SS in
# sign-off, against +43.0 ps before the ECO).

# cost of distance, in ps per um, kept high so that a far net is taken only
# for a large gain in arrival; and the radius, in um
set wire_cost $::env(ECO_RESET_WIRE_PS_PER_UM)
set radius $::env(ECO_RESET_RADIUS_UM)

set_thread_count $::env(ECO_THREADS)
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $nldm/fakeram_256x64.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The SPEF is read before the constraints, whose port delays count from clock
# arrivals, and again after them, as in the rounds.
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 811 "no cell $name in the libraries"
    }
    return $found
}

# The new gate for each driver, by cell type
set replacement {
    INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R
}

# rst_n and every net that buffers and inverters carry it to, by polarity.
# The repairs put inverter pairs on it as well as buffers.
proc reset_tree {root} {
    set nets [list $root 0]
    set seen [dict create [$root getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index 2} {
        lassign [lrange $nets $index $index+1] net inverted
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set cell [[$inst getMaster] getName]
            if {![$pin isInputSignal] || ![string match {BUF*} $cell] && ![string match {INV*} $cell]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend nets $output [expr {[string match {INV*} $cell] ? !$inverted : $inverted}]
        }
    }
    return $nets
}

set reset_port [$block findNet rst_n]
if {$reset_port eq "NULL"} {
    utl::error FLW 812 "no net rst_n"
}
set reset_nets {}
foreach {net inverted} [reset_tree $reset_port] {
    if {!$inverted && [$net getFirstOutput] ne "NULL"} {
        lappend reset_nets $net
    }
}
utl::info FLW 813 "rst_n reaches [llength $reset_nets] driven nets of its own polarity through buffers and inverters"

# The latest arrival at SS, in ps, at the output of a net's driver
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set name [string map {[ \\[ ] \\]} [[$driver getInst] getName]]
    set pin [get_pins $name/[[$driver getMTerm] getName]]
    if {$pin eq ""} {
        utl::error FLW 820 "no timing pin for the driver of [$net getName]"
    }
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} {
        utl::error FLW 821 "no arrival at the driver of [$net getName]: $arrival"
    }
    return $arrival
}

# The distance in um from a point to a net's nearest pin
proc pin_distance {net x y} {
    set best ""
    foreach pin [$net getITerms] {
        lassign [[$pin getInst] getLocation] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The reset net with the least arrival plus wire cost from a point, among the
# nets within the radius
proc earliest_reset {x y} {
    set best ""
    set best_cost 0
    foreach net $::reset_nets {
        set distance [pin_distance $net $x $y]
        if {$distance eq "" || $distance > $::radius} continue
        set arrival [driver_arrival $net]
        set cost [expr {$arrival + $::wire_cost * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_text [format "arrival %.1f ps, %.2f um" $arrival $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 814 "no net carrying rst_n within $::radius um"
    }
    utl::info FLW 822 "[$best getName]: $best_text"
    return $best
}

remove_fillers
global_route -start_incremental

set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match *u_bank_timers.u_timer_gate.u_icg [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] != 4} {
    utl::error FLW 815 "found [llength $gates] bank timer clock gates, not 4"
}

set changed_nets {}
set added {}
foreach name $gates {
    set gate [$block findInst $name]
    set enable [[$gate findITerm ENA] getNet]
    set driver [[$enable getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {![dict exists $replacement $driver_master]} {
        utl::error FLW 816 "$name: its enable comes from [$driver getName], a $driver_master"
    }

    # inputs of the old gate, in pin order, then the reset
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs [$pin getNet]
        }
    }
    lassign [$driver getLocation] x y
    set reset [earliest_reset $x $y]
    lappend inputs $reset

    set new_name "[string range $name 0 end-6].eco_reset_enable"
    set new [odb::dbInst_create $block [master [dict get $replacement $driver_master]] $new_name]
    set new_pins [lmap pin [$new getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    foreach pin $new_pins net $inputs {
        $pin connect $net
    }
    set orient [$driver getOrient]
    foreach pin [$driver getITerms] {
        $pin disconnect
    }
    odb::dbInst_destroy $driver
    [$new findITerm Y] connect $enable
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend added $new
    foreach net [concat $inputs [list $enable]] {
        dict set changed_nets [$net getName] 1
    }
    utl::info FLW 817 "$name: [dict get $replacement $driver_master] $new_name with [$reset getName]"
}

# Only the new gates move: the others are locked while the placer legalizes,
# and get their own status back after it.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement

# The nets of the new gates lose their wires and are routed again.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 818 "[dict size $changed_nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)_drc.rpt -verbose 1
set file [open $::env(ECO_OUT)_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
    utl::error FLW 819 "the ECO leaves $violations routing violations, see $::env(ECO_OUT)_drc.rpt"
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
