# Transition repair after the timing repair on global routes, then the stage
# report
# The flow repairs transitions before its timing repair, which can size a
# load up past what the driver's transition allows: in run a0-r3 an AND2x2
# drove a CKINVDCx20 and an INVx11 at 134 ps against the 120 ps limit, on a
# net a few microns long, through to the routed layout.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental

source $::env(PFB_FLOW)/route_report.tcl
