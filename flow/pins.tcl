# Pin sides of pfb, by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set array_west [expr {$core_x + $::env(PFB_ARRAY_WEST)}]
set array_east [expr {$core_x + $::env(PFB_ARRAY_EAST)}]
set array_middle [expr {($array_west + $array_east) / 2}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

proc pins_on {region patterns} {
    set_io_pin_constraint -region $region -pin_names [port_names $patterns]
}

# decisions, west, around the intake
pins_on left:[expr {0.3 * $die_height}]-[expr {0.7 * $die_height}] {dec_valid dec_data[*]}

# fetch requests, north-west, over the window and request ports
pins_on top:0-$array_west {mem?_valid mem?_ready mem?_addr[*] mem?_tag[*] mem?_refresh}

# read return, north, each half over its pair of columns
pins_on top:$array_west-[expr {$array_west + 30}] {mem_ret_valid mem_ret_tag[*]}
set halves {{} {}}
for {set bit 0} {$bit < 512} {incr bit} {
    lset halves [expr {$bit / 256}] end+1 "mem_ret_data\[$bit\]"
}
set_io_pin_constraint -region top:$array_west-$array_middle -pin_names [lindex $halves 0]
set_io_pin_constraint -region top:$array_middle-$array_east -pin_names [lindex $halves 1]

# cells, east, along the output strip
pins_on right:* {cell_*}

# register port, south-west
pins_on bottom:0-$array_west {reg_*}

# clock, core reset and scan, south, below the array
pins_on bottom:$array_west-$array_east {clk rst_n scan_en scan_in[*] scan_out[*]}
