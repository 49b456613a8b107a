# Scan arcs of one corner's timing model against the routed block
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# arcs compared
set arcs {
    {scan_in[0] clk setup}
    {scan_in[0] clk hold}
    {scan_out[0] clk output}
    {scan_in[15] reg_clk setup}
    {scan_in[15] reg_clk hold}
    {scan_out[15] reg_clk output}
    {scan_en clk setup}
    {scan_en clk hold}
    {scan_en reg_clk setup}
    {scan_en reg_clk hold}
}

# The model is read as text, because a session links the block or its model
# but not both.
set channel [open $::env(VIEWS_MODEL)]
set model [read $channel]
close $channel

proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "unbalanced braces after offset $start of the model"
}

proc index_list {text name} {
    if {![regexp "${name}\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> numbers]} {
        return {}
    }
    split [string map {" " ""} $numbers] ,
}

set templates {}
foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $model] {
    set variables {}
    foreach axis {1 2} {
        if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable]} {
            lappend variables $variable [index_list $body index_$axis]
        }
    }
    dict set templates $name $variables
}

# Timing groups of one pin, each as a dict of its attributes and tables
proc pin_groups {pin} {
    set start [string first "pin(\"$pin\")" $::model]
    if {$start < 0} {
        error "the model has no pin $pin"
    }
    set body [string range $::model $start [group_end $::model $start]]
    set groups {}
    set offset 0
    while {[regexp -indices -start $offset {timing\(\)\s*\{} $body found]} {
        set end [group_end $body [lindex $found 0]]
        set text [string range $body [lindex $found 0] $end]
        set group [dict create early [regexp {sdf_cond} $text]]
        foreach attribute {related_pin timing_type} {
            if {[regexp "$attribute\\s*:\\s*\"?(\\w+)\"?\\s*;" $text -> value]} {
                dict set group $attribute $value
            }
        }
        foreach {-> table template values} [regexp -all -inline {(\w+)\((\w+)\)\s*\{([^\}]*)\}} $text] {
            set axes [expr {$template eq "scalar" ? {} : [dict get $::templates $template]}]
            foreach axis {1 2} {
                set numbers [index_list $values index_$axis]
                if {[llength $numbers]} {
                    lset axes [expr {2 * $axis - 1}] $numbers
                }
            }
            if {![regexp {values\s*\(([^\)]*)\)} $values -> rows]} {
                error "$pin: table $table has no values"
            }
            set rows [lmap {-> row} [regexp -all -inline {"([^"]*)"} $rows] { split [string map {" " ""} $row] , }]
            dict set group $table [list $axes $rows]
        }
        lappend groups $group
        set offset [expr {$end + 1}]
    }
    return $groups
}

# Linear interpolation on one axis: the bracketing index and weight
proc axis_point {numbers value} {
    set last [expr {[llength $numbers] - 2}]
    if {$last < 0} {
        return {0 0.0}
    }
    for {set index 0} {$index < $last && $value > [lindex $numbers $index+1]} {incr index} {}
    set low [lindex $numbers $index]
    set high [lindex $numbers $index+1]
    list $index [expr {($value - $low) / double($high - $low)}]
}

proc table_value {table inputs} {
    lassign $table axes rows
    if {![llength $axes]} {
        return [lindex $rows 0 0]
    }
    set points {}
    foreach {variable numbers} $axes {
        if {![dict exists $inputs $variable]} {
            error "no value for the table variable $variable"
        }
        lappend points [axis_point $numbers [dict get $inputs $variable]]
    }
    lassign [lindex $points 0] row row_weight
    if {[llength $points] == 1} {
        set values [lindex $rows 0]
        return [expr {(1 - $row_weight) * [lindex $values $row] + $row_weight * [lindex $values $row+1]}]
    }
    lassign [lindex $points 1] column column_weight
    set total 0.0
    foreach {row_step row_share} [list 0 [expr {1 - $row_weight}] 1 $row_weight] {
        foreach {column_step column_share} [list 0 [expr {1 - $column_weight}] 1 $column_weight] {
            if {$row_share * $column_share == 0} {
                continue
            }
            set value [lindex $rows [expr {$row + $row_step}] [expr {$column + $column_step}]]
            set total [expr {$total + $row_share * $column_share * $value}]
        }
    }
    return $total
}

# A delay arc comes in two groups, and the early one is marked with an
# sdf_cond, so only the late group is taken.
proc model_value {pin clock type table {inputs {}}} {
    foreach group [pin_groups $pin] {
        if {![dict get $group early]
            && [dict exists $group related_pin] && [dict get $group related_pin] eq $clock
            && [dict exists $group timing_type] && [dict get $group timing_type] eq $type
            && [dict exists $group $table]} {
            return [table_value [dict get $group $table] $inputs]
        }
    }
    error "the model has no $type $table arc from $clock at $pin"
}

# The port's load as the router reports it
proc port_load {port} {
    with_output_to_variable text { report_net -digits 4 $port }
    set pattern "\n\\s*[string map {\[ \\\[ \] \\\]} $port]\\s+output port\\D*(\[0-9.\]+)"
    if {![regexp $pattern $text -> load]} {
        error "no load found for $port in:\n$text"
    }
    return $load
}

proc only_path {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        error "find_timing_paths $args found [llength $ends] paths"
    }
    return [lindex $ends 0]
}

proc path_clock {end side} {
    get_name [get_property $end ${side}_clock]
}

# Every clock of the SDC must be a clock pin of the model, with a minimum
# period that fits in the SDC's.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set start [string first "pin(\"$name\")" $model]
    if {$start < 0} {
        error "the model has no pin for the clock $name"
    }
    set body [string range $model $start [group_end $model $start]]
    if {![regexp {clock\s*:\s*true} $body]} {
        error "the model's pin $name is not a clock"
    }
    set minimum [tcl::mathfunc::max {*}[lmap transition {rise fall} {
        model_value $name $name minimum_period ${transition}_constraint
    }]]
    if {$minimum >= $period} {
        error "the model's minimum period at $name, $minimum ps, does not fit in $period ps"
    }
    lappend rows [list clock $name $name - [format %.1f $minimum] [format %.1f $period] -]
}

# Setup and hold are taken as the model gives them, from the time required
# at the port and relative to the capturing edge there. That time is the
# path's own (arrival at the port plus slack), because the one stored at the
# port is the worst over both clocks where the port reaches both, as scan_en
# does, false paths notwithstanding. A clock-to-output arc is the arrival at
# the port after the launching edge.
set clock_slew [dict create]
foreach clock [all_clocks] {
    set port [get_name [lindex [get_property $clock sources] 0]]
    dict set clock_slew [get_name $clock] [get_property [get_ports $port] slew_max_rise]
}

foreach arc $arcs {
    lassign $arc pin clock kind
    foreach transition {rise fall} {
        set slew [dict get $clock_slew $clock]
        switch $kind {
            setup - hold {
                set delay [expr {$kind eq "setup" ? "max" : "min"}]
                set end [only_path -${transition}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $delay]
                foreach side {startpoint endpoint} {
                    if {[path_clock $end $side] ne $clock} {
                        error "$pin: the $kind path's $side is on [path_clock $end $side], not $clock"
                    }
                }
                set arrival [get_property [lindex [get_property $end points] 0] arrival]
                set slack [get_property $end slack]
                if {$kind eq "setup"} {
                    set report [expr {[get_property [get_clocks $clock] period] - $arrival - $slack}]
                } else {
                    set report [expr {$arrival - $slack}]
                }
                set inputs [dict create related_pin_transition $slew \
                    constrained_pin_transition [get_property [get_ports $pin] slew_${delay}_$transition]]
                set value [model_value $pin $clock ${kind}_rising ${transition}_constraint $inputs]
            }
            output {
                set end [only_path -${transition}_to [get_ports $pin] -path_delay max]
                if {[path_clock $end startpoint] ne $clock} {
                    error "$pin: the path starts on [path_clock $end startpoint], not $clock"
                }
                set report [get_property [lindex [get_property $end points] end] arrival]
                set inputs [dict create input_net_transition $slew total_output_net_capacitance [port_load $pin]]
                set value [model_value $pin $clock rising_edge cell_$transition $inputs]
            }
        }
        lappend rows [list $kind $pin $clock $transition [format %.1f $value] [format %.1f $report] \
            [format %.1f [expr {$report - $value}]]]
    }
}

set channel [open $::env(VIEWS_OUT) w]
puts $channel [join {arc pin clock transition model report difference} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

# The model leaves out the clock uncertainty, and its delay arcs leave out
# the 5% derate, so a gap beyond 30 ps and 10% of the report means that the
# model and the session do not describe the same block or corner.
set wide {}
foreach row $rows {
    lassign $row kind pin clock transition value report difference
    if {$kind ne "clock" && abs($difference) > 30 + 0.1 * abs($report)} {
        lappend wide "$kind $pin $clock $transition: model $value, report $report"
    }
}
if {[llength $wide]} {
    error "model and report differ:\n[join $wide \n]"
}
