# pfb scan shift mode for the B0 revision (ps, fF)
source [file join [file dirname [info script]] pfb_shift.sdc]

# B0 hold uncertainty and transition limit
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
