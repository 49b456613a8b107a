# pfb layout settings for OpenROAD-flow-scripts

PFB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
PFB_FLOW := $(PFB_ROOT)/flow
export PFB_FLOW

export DESIGN_NAME = pfb
export DESIGN_NICKNAME = pfb
export PLATFORM = asap7

# design
export VERILOG_FILES = $(sort $(wildcard $(PFB_ROOT)/rtl/*.sv))
export SDC_FILE = $(PFB_ROOT)/constraints/pfb_func.sdc
export PFB_SDC = $(SDC_FILE)

# The flow leaves scan_en free, so that shift paths are repaired for hold too.
export SCAN_EN_FREE = 1

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACRO_MASTERS = fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop must have a scan twin (SDFH), so DFFHQx4, the falling-edge,
# asynchronous-reset and latch cells are barred. The platform assigns this
# list itself, hence the override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# outline
# The core holds the cells and taps and the macros (26,300 um2) at 66%
# utilization, 1.4 times as wide as tall. The cell area is the routed one of
# the first full pass at WINDOW_DEPTH 80 (run d80-1 in runs/), scan, repair,
# clock tree and taps included, where the plan had estimated 11,500 um2. Sizes
# snap to 2.16 um, a multiple of the row height, the site width and the M4 and
# M5 pitches.
CELL_AREA = 16800
MACRO_AREA = 26300
CORE_UTILIZATION_TARGET = 0.66
CORE_ASPECT = 1.4
CORE_GRID = 2.16
CORE_MARGIN_UM = 2.16
CORE_SIZE := $(shell awk 'BEGIN { \
  area = ($(CELL_AREA) + $(MACRO_AREA)) / $(CORE_UTILIZATION_TARGET); \
  height = sqrt(area / $(CORE_ASPECT)); width = height * $(CORE_ASPECT); \
  printf "%.3f %.3f", int(width / $(CORE_GRID) + 0.5) * $(CORE_GRID), int(height / $(CORE_GRID) + 0.5) * $(CORE_GRID) }')
CORE_WIDTH = $(word 1,$(CORE_SIZE))
CORE_HEIGHT = $(word 2,$(CORE_SIZE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_MARGIN_UM) + $(CORE_WIDTH), $(CORE_MARGIN_UM) + $(CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(CORE_MARGIN_UM) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_UM) + $(CORE_HEIGHT) }')

# floorplan
export MACRO_PLACEMENT_TCL = $(PFB_FLOW)/macros.tcl
# The buffer array is 181 um wide (four 33.25 um columns, two 20 um channels
# and the keep-outs) and leaves an 18 um strip east of it for the output
# register, so it spans x 103.4 to 284.4 um of the 302.4 um core.
PFB_EAST_STRIP = 18
PFB_ARRAY_WIDTH = 181
export PFB_ARRAY_EAST := $(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) - $(PFB_EAST_STRIP) }')
export PFB_ARRAY_WEST := $(shell awk 'BEGIN { printf "%.3f", $(PFB_ARRAY_EAST) - $(PFB_ARRAY_WIDTH) }')
export PFB_CHANNEL = 20
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PFB_BUFFER_MACRO = fakeram7_64x256
export PFB_RING_MACRO = fakeram_256x64
export PFB_BUFFER_NAME ?= u_buffer\.g_bank\[([0-9]+)\]\.u_(low|high)\.
export PFB_RING_NAME ?= u_ring\.g_macro\[([0-9]+)\]\.u_ring\.
export REMOVE_ABC_BUFFERS = 1
export IO_CONSTRAINTS = $(PFB_FLOW)/pins.tcl
# The released layout's pins, which the chip's floorplan was drawn around, are
# fixed before the pin placer runs, so that a new run moves none of them. The
# regions of pins.tcl still guide the first placement.
export PRE_IO_PLACEMENT_TCL = $(PFB_FLOW)/pins_a0.tcl
export TAPCELL_TCL = $(PFB_FLOW)/tapcell.tcl
export PDN_TCL = $(PFB_FLOW)/pdn.tcl

# Scan flops replace the plain ones once the floorplan stands.
ifneq ($(wildcard $(PFB_FLOW)/scan_swap.tcl),)
export POST_FLOORPLAN_TCL = $(PFB_FLOW)/scan_swap.tcl
endif

# placement
# Repairs leave a fifth of the 120 ps transition limit for routing.
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(PFB_FLOW)/place_repair.tcl
export PFB_PLACE_SETUP_MARGIN = 10
export PRE_DETAIL_PLACE_TCL = $(PFB_FLOW)/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(PFB_FLOW)/place_report.tcl

# Chains are stitched by location after the first global placement.
ifneq ($(wildcard $(PFB_FLOW)/scan_stitch.tcl),)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PFB_FLOW)/scan_stitch.tcl
endif

# clock tree
# The SRAMs are clocked 80 ps ahead of the mean flop at SS and about 45 ps
# at FF, for their 50 ps of hold, from taps on the tree (cts_post.tcl).
export PRE_CTS_TCL = $(PFB_FLOW)/cts_pre.tcl
# LVT tree buffers: with RVT ones the tree took 491 ps at SS (run base) and
# 403 ps with these (run c1), which leaves the 5% derate less to act on.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export POST_CTS_TCL = $(PFB_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export PFB_SRAM_CLOCK_CELL = BUFx16f_ASAP7_75t_L
export PFB_SRAM_CLOCK_LEAD = 80
export PFB_SRAM_CLOCK_LEAD_FAST = 45
export PFB_SRAM_DELAY_CELL = BUFx2_ASAP7_75t_L
export PFB_SRAM_TAP_RADIUS = 80
export PFB_SRAM_CHAIN_DELAY = 70

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PFB_FLOW)/route_slew.tcl
# The timer applies no transition limit on clock paths, so after detailed
# routing the driver of a clock net with a pin over 90 ps less the margin,
# read on parasitics extracted as sign-off extracts them, is sized up within
# the tree's buffers and its nets routed again. The margin keeps the layout
# 2 ps clear of the limit.
export POST_DETAIL_ROUTE_TCL = $(PFB_FLOW)/route_clock_slew.tcl
export PFB_CLOCK_SLEW_LIMIT = 90
export PFB_CLOCK_SLEW_MARGIN = 2
export PFB_CLOCK_BUFFERS = $(CTS_BUF_LIST)

# final reports
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PFB_FLOW)/final_rc.tcl
