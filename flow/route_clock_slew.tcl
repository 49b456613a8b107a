# Clock nets over the clock-net transition limit, repaired on the routed layout
#
# The specification holds every clock net to 90 ps. The SDC asks for it with
# set_max_transition -clock_path, which the timer does not apply, so neither
# the tree builder nor the repairs hold the clock nets to it. After detailed
# routing, this step extracts the routes as sign-off does, reads the
# transition of every clock pin at the slow corner, sizes the driver of each
# clock net with a pin over the aim (the limit less a margin) up to the next
# of the tree's buffers, legalizes it with every other cell held in place,
# and routes its nets again. It then extracts and reads again, and stops the
# flow if a pin is still over. The tree's long branches are slow by their
# wires' resistance and their loads: routing such a net again on M5 to M7,
# with or without double-width wires, took off 0.5 to 2 ps, a stronger driver
# about 6.

namespace eval pfb_clock_slew {
    variable aim [expr {$::env(PFB_CLOCK_SLEW_LIMIT) - $::env(PFB_CLOCK_SLEW_MARGIN)}]
    variable extract [file join [file dirname $::env(PFB_FLOW)] eco extract.tcl]
    variable work $::env(RESULTS_DIR)/5_2_route_clock_slew
    variable buffers $::env(PFB_CLOCK_BUFFERS)
}

# Clock pins over the aim at the slow corner, on parasitics extracted from
# the routes by the extraction that B0's ECO and sign-off use
proc pfb_clock_slew::over {round} {
    variable aim
    variable extract
    variable work
    file mkdir $work
    write_def $work/round$round.def
    set spef $work/round$round.spef
    set log $work/round${round}_extract.log
    if {[catch {exec env ECO_DEF=$work/round$round.def ECO_SPEF=$spef \
                    openroad -no_init -no_splash -exit $extract > $log 2>&1}]
        || ![file exists $spef]} {
        utl::error FLW 811 "extraction of the routes failed, see $log"
    }
    # The kit has one set of extraction rules, so both corners read the same
    # parasitics, and a pin's worst transition is the slow corner's.
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set checked 0
    set over {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        incr checked
        if {$slew > $aim} {
            lappend over [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
        }
    }
    if {$checked == 0} {
        utl::error FLW 812 "no clock pin has a transition at the slow corner"
    }
    utl::info FLW 813 "round $round: [llength $over] of $checked clock pins over [format %.1f $aim] ps at the slow corner"
    foreach item [lsort -real -decreasing -index 1 $over] {
        lassign $item pin slew net
        utl::info FLW 814 [format "  %s %.2f ps, net %s" $pin $slew $net]
    }
    return $over
}

# The driver of each slow net, sized up to the next buffer of the tree's list
proc pfb_clock_slew::size_drivers {nets} {
    variable buffers
    set block [ord::get_db_block]
    set sized {}
    foreach name $nets {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 818 "clock net $name has no driving cell"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $buffers $master]
        if {$index < 0 || $index == [llength $buffers] - 1} {
            utl::error FLW 819 "clock net $name is driven by [$inst getName] ($master), which is not a buffer\
                of the tree's list below its largest"
        }
        set bigger [lindex $buffers [expr {$index + 1}]]
        replace_cell [$inst getName] $bigger
        utl::info FLW 820 "[$inst getName]: $master to $bigger"
        lappend sized $inst
    }
    return $sized
}

set pfb_clock_slew::over [pfb_clock_slew::over 1]
if {[llength $pfb_clock_slew::over] > 0} {
    set pfb_clock_slew::nets [lsort -unique [lmap item $pfb_clock_slew::over {lindex $item 2}]]
    set pfb_clock_slew::block [ord::get_db_block]
    global_route -start_incremental
    set pfb_clock_slew::sized [pfb_clock_slew::size_drivers $pfb_clock_slew::nets]

    # Only the sized cells may move while the placer legalizes them.
    set pfb_clock_slew::held {}
    foreach inst [$pfb_clock_slew::block getInsts] {
        if {$inst in $pfb_clock_slew::sized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend pfb_clock_slew::held $inst
    }
    detailed_placement
    foreach inst $pfb_clock_slew::held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Every net of a sized cell loses its wires, since its pins changed.
    set pfb_clock_slew::reroute {}
    foreach inst $pfb_clock_slew::sized {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pfb_clock_slew::reroute [$net getName] 1
            }
        }
    }
    foreach name [dict keys $pfb_clock_slew::reroute] {
        set net [$pfb_clock_slew::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set pfb_clock_slew::drc $::env(REPORTS_DIR)/5_route_clock_slew_drc.rpt
    detailed_route -output_drc $pfb_clock_slew::drc -verbose 1
    set file [open $pfb_clock_slew::drc]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$violations > 0} {
        utl::error FLW 815 "$violations routing violations after routing\
            [join [dict keys $pfb_clock_slew::reroute]] again, see $pfb_clock_slew::drc"
    }
    utl::info FLW 816 "routed again: [join [dict keys $pfb_clock_slew::reroute]]"
    if {[llength [pfb_clock_slew::over 2]] > 0} {
        utl::error FLW 817 "clock pins still over the aim after their drivers were sized up"
    }
}
