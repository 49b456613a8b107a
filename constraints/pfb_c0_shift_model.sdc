# pfb scan shift mode for the C0 timing models (ps, fF)
source [file join [file dirname [info script]] pfb_c0_shift.sdc]

# scan_en
# The models leave scan_en free so that they carry its setup and hold, which
# the top needs to time the change between shift and capture.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$port_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$port_clock -min 0 -add_delay [get_ports scan_en]

# scan_en is a mode select and not a crossing, so it is timed within each clock.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
