# Synthesis of pfb for a step proof, with the units that the step leaves alone as black boxes

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# The bank timers take a parameter, so each instance is a box of its own.
set boxes {}
foreach unit $::env(SYNTH_BOXES) {
    lappend boxes -blackbox $unit
}
read_rtl -top $::env(DESIGN_NAME) -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) -boxes_by_parameters \
    {*}$boxes {*}$::env(SYNTH_SOURCES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $::env(SYNTH_STAGES)

write_netlist -flat -paths $::env(SYNTH_NETLIST)
