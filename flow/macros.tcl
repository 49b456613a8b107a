# Macro placement and placement blockages of pfb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro rows step by multiples of 2.16 um from the core corner, so that cell
# rows stay whole and the M4 pins sit on their tracks. Columns snap to sites.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        # The database escapes the brackets of flattened names.
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> index part]} {
            utl::error FLW 601 "macro $name does not match $pattern"
        }
        lappend found [list $index $part $inst]
    }
    return $found
}

proc place {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# prefetch buffer
# Four columns of four in x 103.4 to 284.4 um. The columns of a pair face each
# other across a 20 um channel, so the left one is mirrored to bring its pins
# (left edge, M4) to the channel. The first pair holds bits 255:0, the second
# bits 511:256, and both macros of bank b stand in the same row.
set buffer_master [[ord::get_db] findMaster $::env(PFB_BUFFER_MACRO)]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set array_west $::env(PFB_ARRAY_WEST)
set array_east $::env(PFB_ARRAY_EAST)
set channel $::env(PFB_CHANNEL)
set back_gap [expr {$array_east - $array_west - 4 * $buffer_width - 2 * $channel}]
set row_pitch [expr {ceil($buffer_height / 2.16) * 2.16}]

set column_x {}
set x [expr {$core_x + $array_west}]
foreach gap [list $channel $back_gap $channel 0] {
    lappend column_x [snap $x 0.054]
    set x [expr {$x + $buffer_width + $gap}]
}

set buffer_macros [macros_of $::env(PFB_BUFFER_MACRO) $::env(PFB_BUFFER_NAME)]
if {[llength $buffer_macros] != 16} {
    utl::error FLW 602 "found [llength $buffer_macros] buffer macros, not 16"
}
foreach entry $buffer_macros {
    lassign $entry bank half inst
    set pair [expr {$half eq "low" ? 0 : 1}]
    set side [expr {$bank % 2}]
    set row [expr {$bank / 2}]
    set x [lindex $column_x [expr {2 * $pair + $side}]]
    set y [expr {$core_y + $row * $row_pitch}]
    place $inst $x $y [expr {$side == 0 ? "MY" : "R0"}]
}

# lookahead ring
# Two macros stacked at mid height, 30 um in from the west edge, with their
# pins facing west to the intake.
set ring_master [[ord::get_db] findMaster $::env(PFB_RING_MACRO)]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set ring_pitch [expr {ceil($ring_height / 2.16) * 2.16}]
set ring_x [snap [expr {$core_x + 30.0}] 0.054]
set ring_y [snap [expr {($core_y + $core_top) / 2 - $ring_pitch}] 2.16]

set ring_macros [macros_of $::env(PFB_RING_MACRO) $::env(PFB_RING_NAME)]
if {[llength $ring_macros] != 2} {
    utl::error FLW 603 "found [llength $ring_macros] ring macros, not 2"
}
foreach entry $ring_macros {
    lassign $entry index part inst
    place $inst $ring_x [expr {$ring_y + $index * $ring_pitch}] R0
}

# blockages
# The gap between the pairs is too narrow for tapped rows, so it holds no cells.
set stack_top [expr {$core_y + 3 * $row_pitch + $buffer_height}]
set gap_west [expr {[lindex $column_x 1] + $buffer_width}]
create_blockage -region [list $gap_west $core_y [lindex $column_x 2] $stack_top]

# The channels keep a quarter of their area free for later fixes. The limit
# starts inside the end caps of the channel rows, which may not lie under it.
set inset [expr {$::env(MACRO_ROWS_HALO_X) + 0.216}]
foreach pair {0 1} {
    set west [expr {[lindex $column_x [expr {2 * $pair}]] + $buffer_width + $inset}]
    set east [expr {[lindex $column_x [expr {2 * $pair + 1}]] - $inset}]
    create_blockage -region [list $west $core_y $east $stack_top] -max_density 75
}
