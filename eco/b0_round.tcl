# One round of the B0 hold and transition repair on a routed database

set round $::env(ECO_ROUND)
set_thread_count $::env(ECO_THREADS)

# libraries
# The sequential views come from a run-time copy in which the clock gates'
# arcs have no condition on ENA and SE, as in sign-off, so that the gated
# flip-flops are timed in shift mode too.
proc corner_libraries {corner} {
    set nldm $::env(PLATFORM_DIR)/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend files $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $::env(ECO_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    concat $files $nldm/fakeram7_64x256.lib $nldm/fakeram_256x64.lib
}
foreach corner {SS FF} {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# modes and scenes
# Each mode is timed at SS and FF with the parasitics extracted from the
# routes. The SPEF is read before the constraints, whose port delays count
# from clock arrivals, and again after them, as in sign-off, because the
# timer keeps the nets it reduced while they were read.
read_spef -name routed $::env(ECO_SPEF)
set modes {func shift}
set scenes {}
foreach mode $modes {
    set_mode $mode
}
foreach mode $modes {
    foreach {corner tag} {slow SS fast FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $tag] -spef routed
        lappend scenes ${mode}_$corner
    }
}
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $::env(ECO_SDC_[string toupper $mode])
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef -name routed $::env(ECO_SPEF)

# Hold endpoints and transition pins that miss, and the worst slacks, by scene
# For hold, report_check_types lists only the clock group, so the endpoints
# come from report_checks.
proc violators {scene kind} {
    if {$kind eq "-min_delay"} {
        with_output_to_variable text {
            report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0.0 -format end -digits 1
        }
    } else {
        with_output_to_variable text { report_check_types $kind -violators -scenes $scene -digits 1 }
    }
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# Transition misses in the clock tree are the A0 layout's own, since B0 keeps
# the tree, so they are counted apart.
proc clock_pins {names} {
    set count 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [sta::is_clock $pin]} {
            incr count
        }
    }
    return $count
}

# scan_en is a constant in both modes, so the timer gives its nets no
# transition, while sign-off holds them to the limit as well. Transitions are
# judged and repaired with the port let go, and timing with it held.
proc free_scan_en {} {
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
}

proc hold_scan_en {} {
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
}

proc report_misses {label} {
    set total 0
    set lines {}
    foreach scene $::scenes {
        set hold [llength [violators $scene -min_delay]]
        incr total $hold
        dict set lines $scene [list $hold [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
    }
    free_scan_en
    foreach scene $::scenes {
        set slew_pins [violators $scene -max_slew]
        set slew [llength $slew_pins]
        incr total $slew
        lassign [dict get $lines $scene] hold hold_worst setup_worst
        set line [format "round %s %-8s %-10s hold %5d endpoints (worst %6.1f ps), slew %4d pins, setup worst %7.1f ps,\
            %d slew pins on clock nets" $::round $label $scene $hold $hold_worst $slew $setup_worst \
            [clock_pins $slew_pins]]
        puts $line
        puts $::summary $line
    }
    hold_scan_en
    flush $::summary
    return $total
}

# Nets with a pin over the transition limit, scan_en's included
proc slow_nets {} {
    free_scan_en
    set names {}
    foreach scene $::scenes {
        foreach name [violators $scene -max_slew] {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                dict set names [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
    hold_scan_en
    dict keys $names
}

# The worst paths of what is left, for reading
proc report_paths {file} {
    set out [open $file w]
    foreach scene $::scenes {
        with_output_to_variable text {
            report_check_types -min_delay -max_slew -violators -scenes $scene -digits 1
            report_checks -path_delay min -scenes $scene -group_path_count 5 -slack_max 0 \
                -fields {slew cap fanout} -digits 1
        }
        puts $out "scene $scene\n$text"
    }
    close $out
}

set summary [open $::env(ECO_OUT).txt w]
set misses [report_misses routed]
report_paths $::env(ECO_OUT)_paths.txt

# A round that begins with no fewer misses than the one before has not
# converged, and the paths it leaves are to be read, not repaired again.
if {$::env(ECO_PREVIOUS) ne ""} {
    set file [open $::env(ECO_PREVIOUS)]
    set previous 0
    foreach line [split [read $file] \n] {
        if {[regexp {routed .* hold +(\d+) endpoints .* slew +(\d+) pins} $line -> hold slew]} {
            incr previous [expr {$hold + $slew}]
        }
    }
    close $file
    if {$misses > 0 && $misses >= $previous} {
        close $summary
        utl::error FLW 802 "round $round begins with $misses misses, round [expr {$round - 1}] began with\
            $previous: the repair does not converge, see $::env(ECO_OUT)_paths.txt"
    }
}

if {$::env(ECO_REPORT_ONLY)} {
    close $summary
    exit
}

# start state of every logic instance, and the pins of every net
proc logic_instance {inst} {
    set master [$inst getMaster]
    expr {![string match *SPACER* [$master getType]] && ![string match TAPCELL* [$master getName]]}
}

proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lsort $pins
}

set start {}
foreach inst [$block getInsts] {
    if {[logic_instance $inst]} {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

proc write_results {touched} {
    set_mode func
    write_sdc $::env(ECO_OUT).sdc
    write_db $::env(ECO_OUT).odb
    write_def $::env(ECO_OUT).def
    set file [open $::env(ECO_OUT).count w]
    puts $file $touched
    close $file
}

if {$misses == 0} {
    puts $summary "round $round: nothing to repair"
    close $summary
    write_results 0
    exit
}

# The clock tree stays as it is: its nets and the cells that drive them are
# left alone, and no buffer goes on them. They are let go again before the
# database is written, which keeps its own dont_touch marks.
set clock_nets 0
set held_clock {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set driver [$net getFirstOutput]
    foreach object [list $net [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]] {
        if {$object ne "NULL" && ![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held_clock $object
        }
    }
}
utl::info FLW 801 "$clock_nets clock nets and their drivers held"

# The router's own settings and hold repair options come from its make
# include: logic kept as it is, padding only where hold misses, and no cell
# moved by the repair itself.
if {$::env(ECO_OPT_CONFIG) ne ""} {
    set_opt_config {*}$::env(ECO_OPT_CONFIG)
}

# repair
set setup_start {}
foreach scene $scenes {
    dict set setup_start $scene [worst_slack -max -scene $scene]
}
remove_fillers
global_route -start_incremental

free_scan_en
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
hold_scan_en
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_HOLD_ITERATIONS) \
    -verbose {*}$::env(ECO_HOLD_OPTIONS)
report_misses repaired

# Setup must stay closed, or at least no worse than the round found it.
dict for {scene slack} $setup_start {
    set now [worst_slack -max -scene $scene]
    if {$now < 0 && $now < $slack} {
        close $summary
        utl::error FLW 805 "round $round leaves setup at [format %.1f $now] ps in $scene, from\
            [format %.1f $slack] ps"
    }
}

# Only new and resized cells move: the others are locked while the placer
# legalizes, and get their own status back after it.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location
        && [$inst getOrient] eq $orient} {
        $inst setPlacementStatus LOCKED
        lappend held $inst $status
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement

# count of the instances added, resized, moved and removed
set counts {added 0 resized 0 moved 0 removed 0}
set changed {}
foreach inst [$block getInsts] {
    if {![logic_instance $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict incr counts added
        lappend changed $name
        continue
    }
    lassign [dict get $start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
        lappend changed $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
        lappend changed $name
    }
}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] \
    + [dict get $counts removed]}]
set line "round $round touched $touched instances of [dict size $start]: $counts"
puts $line
puts $summary $line
set limit [expr {int($::env(ECO_TOUCH_SHARE) * [dict size $start])}]
if {$touched > $limit} {
    close $summary
    utl::error FLW 804 "round $round touched $touched instances, more than $limit: read the paths in\
        $::env(ECO_OUT)_paths.txt before repairing them this way"
}

# rerouting
# Nets whose pins changed lose their wires, and so do the nets of every cell
# that was added, resized or moved.
set reroute {}
foreach name $changed {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set reroute $name 1
    }
}
# A net that still breaks the limit after the repair is slow by its route,
# not its cells: it goes to the upper layers, clock nets too, since the tree's
# wires are not part of what B0 keeps.
set slow [slow_nets]
if {[llength $slow] > 0} {
    {*}$::env(ECO_UPPER_LAYERS) [get_nets $slow]
    foreach name $slow {
        dict set reroute $name 1
    }
}
set line "round $round moves [llength $slow] nets to the upper layers: [lrange $slow 0 9]"
puts $line
puts $summary $line

foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set line "round $round reroutes [dict size $reroute] nets"
puts $line
puts $summary $line

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)_drc.rpt -verbose 1
set file [open $::env(ECO_OUT)_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts $summary "round $round leaves $violations routing violations"
close $summary
if {$violations > 0} {
    utl::error FLW 803 "round $round leaves $violations routing violations, see $::env(ECO_OUT)_drc.rpt"
}

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect

foreach object $held_clock {
    $object setDoNotTouch 0
}

write_results $touched
