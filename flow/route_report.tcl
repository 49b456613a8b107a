source $::env(PFB_FLOW)/report.tcl
stage_report 5_1_grt -global_routing
