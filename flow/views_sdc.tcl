# Constraints of one mode as read on the routed block
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
    foreach library $::env(VIEWS_LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)

# The kit has one set of extraction rules, so one SPEF serves every corner.
read_spef $::env(VIEWS_SPEF)

# Port delays count from the register nearest the mean clock arrival at
# every corner, so the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_OUT)
