# pfb scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Every flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# scan chains
# Chain 15 holds the reg_clk flip-flops and the other fifteen the clk ones.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set register_scan_inputs [get_ports {scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 4000 [get_ports {scan_en rst_n}]
set_input_delay {*}$core -min 0 [get_ports {scan_en rst_n}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$port_clock -max 4000 $register_scan_inputs
set_input_delay {*}$port_clock -min 0 $register_scan_inputs
set_output_delay {*}$port_clock -max 4000 $register_scan_outputs
set_output_delay {*}$port_clock -min 0 $register_scan_outputs

# functional ports on clk
set core_inputs [get_ports {dec_valid dec_data[*] mem?_ready mem_ret_*}]
set core_outputs [get_ports {mem?_valid mem?_addr[*] mem?_tag[*] mem?_refresh cell_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port on reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 4000 $register_inputs
set_input_delay {*}$port_clock -min 0 $register_inputs
set_output_delay {*}$port_clock -max 4000 $register_outputs
set_output_delay {*}$port_clock -min 0 $register_outputs

# clock crossings
# The two clocks stay asynchronous in shift, and the chains keep to one clock
# each. The functional handshake paths between them are bounded to one core
# period of wire and logic, as in the functional mode, and their hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
