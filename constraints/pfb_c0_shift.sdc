# pfb scan shift mode for the C0 revision (ps, fF)
# The flow reads a copy of this file from its results folder, so the base
# file is then found through the flow's own folder.
set base_sdc [file join [file dirname [info script]] pfb_shift.sdc]
if {![file exists $base_sdc]} {
    set base_sdc [file join $::env(PFB_FLOW) .. constraints pfb_shift.sdc]
}
source $base_sdc

# B0's hold uncertainty and transition limit, which C0 meets in its own flow
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
