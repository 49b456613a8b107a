# C0 layout settings: A0's floorplan, pins and flow, with C0's RTL and B0's limits

include $(dir $(DESIGN_CONFIG))config.mk

# design
export VERILOG_FILES = $(sort $(wildcard $(PFB_ROOT)/build/rtl_c0/*.sv))
export SDC_FILE = $(PFB_ROOT)/constraints/pfb_c0_func.sdc
export PFB_SDC = $(SDC_FILE)

# placement
# The SDC holds every net to 90 ps. A0 repaired to 96 ps (a fifth off 120)
# and its routed layout had one net above 90, so the repairs aim at the limit
# itself. An aim of 85.5 ps took 3,300 um2 of buffers in global placement,
# against 2,100 um2 at 96 ps.
export SLEW_MARGIN = 0

# Timing-driven global placement keeps the buffers of its own trial repairs
# unless told otherwise. At the 90 ps limit they grew the cell area by 23.8%
# (A0, repairing to 120 ps there: 7.9%). With none kept, the placer still
# weights nets by slack, and placement repair buffers the placed nets.
export GPL_KEEP_OVERFLOW = 0

# clock tree
include $(PFB_ROOT)/tools/layout_c0.mk

# The SDC carries B0's 10 ps of hold uncertainty, so the margin only covers
# the difference between the flow's parasitics and sign-off's.
export HOLD_SLACK_MARGIN = 2

# routing
# Setup slack beyond 10 ps goes to smaller and slower cells on the paths that
# have it, after the repairs on global routes.
export POST_GLOBAL_ROUTE_TCL = $(PFB_FLOW)/route_recover.tcl
export PFB_RECOVER_SETUP_MARGIN = 10

# The routed layout gets a last setup and hold repair on extracted wires.
export POST_DETAIL_ROUTE_TCL = $(PFB_ROOT)/tools/route_repair.tcl
