# Setup repair on the global placement, at the slow and fast corners together
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PFB_PLACE_SETUP_MARGIN) -verbose
report_worst_slack -max
