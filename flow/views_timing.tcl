# Liberty model of the routed block at one corner and in one mode
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The SDC comes without its set_driving_cell lines, so that a driver on the
# clock port cannot add its delay to every arc of the model. The top puts
# its own drivers on the ports.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_OUT)
