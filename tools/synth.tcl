# Synthesis of pfb with gatesyn. Settings come from the environment (tools.mk).

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries: cells first for the ps and fF units, macros last
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) {*}$::env(SYNTH_SOURCES)

# Registers stay as the RTL names them, also constant and equal ones, so that
# sign-off's register pairing and the scan chains see every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept in name only: logic is optimised across them, and each cell is
# then counted under its unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate -path_count 10 > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.txt
write_netlist -flat -paths $netlist
