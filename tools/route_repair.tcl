# Setup and hold repair of C0's routed layout on extracted wires, run by
# laypnr before the routed database is written. A placement change moves the
# long static paths from the timing registers to the refresh constants by
# up to 100 ps between runs, which the repairs on estimated wires did not
# always make up.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 2 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
