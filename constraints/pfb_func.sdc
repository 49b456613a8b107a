# pfb functional mode (ps, fF)

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# transition limits
set_max_transition 120 [current_design]
set_max_transition 90 -clock_path [all_clocks]

# Scan shift is off in this mode. The flow sets SCAN_EN_FREE to leave scan_en
# free, so that the shift paths get their hold repair from the same file.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only between shift and capture, while the clocks are
    # held, so the flow times it against clk alone and over two cycles.
    set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# decisions, west
set decision_inputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 360 $decision_inputs
set_input_delay {*}$core -min 0 $decision_inputs

# fetch requests and read return, north
set memory_inputs [get_ports {mem?_ready mem_ret_*}]
set memory_outputs [get_ports {mem?_valid mem?_addr[*] mem?_tag[*] mem?_refresh}]
set_input_delay {*}$core -max 450 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 450 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# cells, east
set cell_outputs [get_ports {cell_*}]
set_output_delay {*}$core -max 360 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs

# core reset and scan ports
# Chain 15 holds the reg_clk flip-flops and the other fifteen the clk ones.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} { lappend core_chains $chain }
set core_inputs [get_ports [concat {rst_n scan_en} [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 360 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 360 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$port_clock -max 360 [get_ports {scan_in[15]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_clock -max 360 [get_ports {scan_out[15]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[15]}]

# register port, south
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 4000 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 4000 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# clock crossings
# The register port crosses between reg_clk and clk by a four-phase handshake
# through two-flop synchronizers, and its address, data and read data stay still
# while the other side samples them. The crossing has no cycle relation, so it is
# bounded to one core period of wire and logic instead, and its hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same handshake on the way back: the acknowledge is synchronized into reg_clk
# and the read data are held still until the host has seen it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
