# C0 layout settings: A0's floorplan, pins and flow, with C0's RTL and B0's limits

include $(dir $(DESIGN_CONFIG))config.mk

# design
export VERILOG_FILES = $(sort $(wildcard $(PFB_ROOT)/build/rtl_c0/*.sv))
export SDC_FILE = $(PFB_ROOT)/constraints/pfb_c0_func.sdc
export PFB_SDC = $(SDC_FILE)

# placement
# The SDC holds every net to 90 ps. A0 repaired to 96 ps (a fifth off 120)
# and its routed layout had one net above 90, so a small margin serves.
export SLEW_MARGIN = 5

# clock tree
# The SDC carries B0's 10 ps of hold uncertainty, so the margin only covers
# the difference between the flow's parasitics and sign-off's.
export HOLD_SLACK_MARGIN = 2
