# SRAM clock taps and timing repair on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(PFB_SDC)
estimate_parasitics -placement

# Mean of the early and late rising clk arrival at a pin, in ps, or nothing.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

# Whether a net is reached from the clk port through buffers alone, so that a
# tap on it is never gated.
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
}

# Mean rising clk arrival at the flip-flops, in ps, from every tenth clock pin.
proc mean_flop_arrival {corner} {
    set sum 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[incr index] % 10 != 0} continue
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [clock_arrival [get_full_name $pin] $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}

proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# The SRAMs lead the mean flop by PFB_SRAM_CLOCK_LEAD at the slow corner,
# because hold into their inputs is met by the early clock and not by delay
# cells. Each SRAM hangs on a nearby net of the ungated tree that arrives early
# enough, through a chain of its own: a buffer beside the tap's driver, so
# that the tree sees one short load, delay buffers, and a buffer at the clock
# pin (25 fF). Cells rather than long wires make up the chain, as in the tree,
# so that the lead at the fast corner follows.
set goal [expr {[mean_flop_arrival slow] - $::env(PFB_SRAM_CLOCK_LEAD)}]

set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {![sta::is_clock [get_pins [$output getName]]] || ![ungated $net]} continue
    set arrival [clock_arrival [$output getName] slow]
    if {$arrival ne ""} {
        lappend taps [list $net {*}[center [$inst getBBox]] $arrival]
    }
}
utl::info FLW 711 "[llength $taps] nets of the ungated clk tree can feed SRAM taps"

# The latest tap that arrives early enough, looked for ever further out.
proc choose_tap {taps x y radius latest} {
    while {1} {
        set best {}
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            if {abs($tap_x - $x) + abs($tap_y - $y) > $radius || $arrival > $latest} continue
            if {$best eq "" || $arrival > [lindex $best 3]} {
                set best $tap
            }
        }
        if {$best ne ""} {
            return $best
        }
        set radius [expr {2 * $radius}]
    }
}

# Inserts a buffer that drives the pin and returns the buffer's input pin.
proc buffer_before {cell pin x y name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [$pin getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst [get_cells [get_full_name $buffer]]]
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            return $input
        }
    }
}

# Adds delay buffers ahead of the leaf until the SRAM is no earlier than the
# goal, spread from the tap towards the SRAM so that no long wire is left. The
# head stays beside the tap's driver: a delay buffer placed out on the tap's
# own net had left the tree's root net at 127 ps of transition in run c3.
proc fill_chain {pin leaf tap_x tap_y x y goal cell} {
    for {set stage 1} {$stage <= 12} {incr stage} {
        if {[clock_arrival [$pin getName] slow] >= $goal - 8} break
        set share [expr {double($stage) / ($stage + 1)}]
        buffer_before $cell $leaf [expr {$tap_x + ($x - $tap_x) * $share}] \
            [expr {$tap_y + ($y - $tap_y) * $share}] sram_clock_delay
        estimate_parasitics -placement
    }
}

set radius $::env(PFB_SRAM_TAP_RADIUS)
set chain_cell $::env(PFB_SRAM_CLOCK_CELL)
set delay_cell $::env(PFB_SRAM_DELAY_CELL)
set chains {}
foreach entry $::sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set pin [$inst findITerm clk]
    lassign [center [$pin getBBox]] x y
    set leaf_x [expr {$x + ([$inst getOrient] eq "MY" ? 3 : -3)}]
    lassign [choose_tap $taps $leaf_x $y $radius [expr {$goal - $::env(PFB_SRAM_CHAIN_DELAY)}]] \
        tap_net tap_x tap_y

    $pin connect $tap_net
    set leaf [buffer_before $chain_cell $pin $leaf_x $y sram_clock_leaf]
    set head [buffer_before $chain_cell $leaf $tap_x $tap_y sram_clock_head]
    estimate_parasitics -placement
    fill_chain $pin $leaf $tap_x $tap_y $leaf_x $y $goal $delay_cell
    dict set chains [$pin getName] [list $head $leaf_x $y $leaf]
}

# The chains load the tree a little, and a far tap leaves a chain slow at the
# fast corner, so a chain that has come late at either corner moves to an
# earlier tap, for up to three rounds.
set fast_lead $::env(PFB_SRAM_CLOCK_LEAD_FAST)
for {set round 0} {$round < 3} {incr round} {
    set goal [expr {[mean_flop_arrival slow] - $::env(PFB_SRAM_CLOCK_LEAD)}]
    set fast_goal [expr {[mean_flop_arrival fast] - $fast_lead}]
    set moved 0
    dict for {pin_name chain} $chains {
        lassign $chain head x y leaf
        set excess [expr {max([clock_arrival $pin_name slow] - $goal, \
            2 * ([clock_arrival $pin_name fast] - $fast_goal - 20))}]
        if {$excess <= 15} continue
        set latest [expr {[clock_arrival [$head getName] slow] - $excess}]
        lassign [choose_tap $taps $x $y $radius $latest] tap_net tap_x tap_y
        $head disconnect
        $head connect $tap_net
        set head [buffer_before $chain_cell $head $tap_x $tap_y sram_clock_head]
        estimate_parasitics -placement
        set pin [sta::sta_to_db_pin [get_pins $pin_name]]
        fill_chain $pin $leaf $tap_x $tap_y $x $y $goal $delay_cell
        dict set chains $pin_name [list $head $x $y $leaf]
        incr moved
    }
    if {!$moved} break
}
set sram_pins [dict keys $chains]
utl::info FLW 713 "[llength [get_cells sram_clock_*]] buffers in the SRAM clock chains"

set file [open $::env(REPORTS_DIR)/4_cts_sram_clock.txt w]
foreach corner {slow fast} {
    set flops [mean_flop_arrival $corner]
    set sram_leads [lmap pin $sram_pins { expr {$flops - [clock_arrival $pin $corner]} }]
    puts $file "$corner: mean flop clock [format %.1f $flops] ps, SRAM leads"
    foreach pin $sram_pins sram_lead $sram_leads {
        puts $file [format "  %-45s %6.1f ps" $pin $sram_lead]
    }
    utl::info FLW 712 [format "SRAM clock lead at %s: %.1f to %.1f ps before the mean flop (%.1f ps)" \
        $corner [tcl::mathfunc::min {*}$sram_leads] [tcl::mathfunc::max {*}$sram_leads] $flops]
}
close $file

detailed_placement
estimate_parasitics -placement

# repair on the built tree
repair_timing_helper
detailed_placement

source $::env(PFB_FLOW)/report.tcl
stage_report 4_cts
