# Power recovery on global routes, then the stage report
# The flow's own recovery step reports power with both corners loaded, which
# stops the run, so the recovery runs here, after the routes are repaired.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin $::env(PFB_RECOVER_SETUP_MARGIN) -verbose
detailed_placement
global_route -end_incremental

source $::env(PFB_FLOW)/route_report.tcl
