# Parasitics of the routed block, one SPEF for each corner
read_db $::env(VIEWS_DB)

# The kit's extraction rules hold a single model, which sign-off also takes
# at every corner, so each corner's file carries the same RC. Cuts take the
# resistance that the flow gave the database's via layers.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

foreach file $::env(VIEWS_OUT) {
    write_spef $file
}
