source $::env(PFB_FLOW)/report.tcl
stage_report 3_place
