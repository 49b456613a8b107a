# laypnr options of C0's flow, read by flow/config_c0.mk

# clock tree
# laypnr's tree builder lets skew grow to a tenth of the period unless told.
# C0's 200 or so added clock gates took it from A0's 35 ps to 65 ps, over the
# specification's 60 ps, so the limit is set below that aim.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -max_skew 50

# Repair settings from global routing on, kept in the design: see
# tools/route_settings_c0.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(PFB_ROOT)/tools/route_settings_c0.tcl
