# pfb build: synthesis, then the layout stages of OpenROAD-flow-scripts

DESIGN := pfb
THREADS := 8

# The window depth is the RTL's own default, so that every tool sees one design.
WINDOW_DEPTH := $(shell sed -n 's/.*parameter int WINDOW_DEPTH = \([0-9]*\).*/\1/p' rtl/pfb.sv)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

BUILD := build/$(DESIGN)
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/base
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
SYNTH := $(BUILD)/synth
STAMPS := $(BUILD)/stamps

RTL := $(sort $(wildcard rtl/*.sv))
# Synthesis reads rtl/ for A0, and C0's own RTL when make c0 sets this.
SYNTH_RTL := $(RTL)
# The RTL that simulations, sign-off's RTL checks and the hand-off use is a
# copy of rtl/ with the four-state ECO applied. Synthesis reads rtl/, so the
# released netlists stay as they were built.
RTL_ECO_DIR := build/rtl_eco
RTL_ECO_PATCH := eco/four_state.patch
RTL_ECO := $(patsubst rtl/%,$(RTL_ECO_DIR)/%,$(RTL))

SDC := constraints/pfb_func.sdc
SHIFT_SDC := constraints/pfb_shift.sdc
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_INPUTS := $(FLOW_CONFIG)

include tools/tools.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(THREADS)

.PHONY: all synth floorplan place cts route final clean FORCE
all: final

# stage inputs
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds a hash of the inputs and is rewritten only when it differs,
# so a fresh checkout over a kept build folder reuses every finished stage.
SYNTH_INPUTS := $(SYNTH_RTL) $(SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(FLOW_CONFIG_INPUTS) $(wildcard flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl)
PLACE_EXTRA_INPUTS ?= flow/pins_a0.tcl
PLACE_INPUTS := $(wildcard flow/place_repair.tcl flow/place_legalize.tcl flow/place_report.tcl flow/report.tcl flow/scan_stitch.tcl) \
  $(PLACE_EXTRA_INPUTS)
CTS_INPUTS := $(wildcard flow/cts_pre.tcl flow/cts_post.tcl flow/report.tcl) $(SDC)
ROUTE_EXTRA_INPUTS ?= flow/route_slew.tcl flow/route_clock_slew.tcl eco/extract.tcl
ROUTE_INPUTS := $(wildcard flow/route_report.tcl flow/report.tcl) $(ROUTE_EXTRA_INPUTS)
FINAL_INPUTS := flow/final_rc.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(WINDOW_DEPTH)"; sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(RESULTS)/1_synth.odb

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth.sha
	$(run_synthesis)

$(RESULTS)/1_synth.odb: $(SYNTH)/$(DESIGN).v
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# floorplan: outline, macros, pins, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(FLOW) do-floorplan

# placement, with its DEF, netlist and picture
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.png

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(FLOW) do-place

$(REPORTS)/3_place.png: $(RESULTS)/3_place.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.def PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_RESOLUTION=0.4 openroad -no_init -exit flow/picture.tcl > $(LOGS)/3_place_picture.log 2>&1

# clock tree
cts: place $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(FLOW) do-cts

# routing, global first
route: cts $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(FLOW) do-route

# final database, DEF and GDS
FINAL := $(BUILD)/final

final: route $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds &: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(FLOW) do-finish
	$(FLOW) do-gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# the routed picture that runs/ and the README show
$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_RESOLUTION=0.8 openroad -no_init -exit flow/picture.tcl > $(LOGS)/6_final_picture.log 2>&1

clean:
	rm -rf $(BUILD)

# patched RTL
.PHONY: rtl-eco
rtl-eco: $(RTL_ECO)

$(RTL_ECO) &: $(RTL) $(RTL_ECO_PATCH)
	rm -rf $(RTL_ECO_DIR).new
	mkdir -p $(RTL_ECO_DIR).new
	cp $(RTL) $(RTL_ECO_DIR).new/
	patch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(RTL_ECO_DIR).new < $(RTL_ECO_PATCH)
	! ls $(RTL_ECO_DIR).new/*.rej 2>/dev/null
	rm -rf $(RTL_ECO_DIR)
	mv $(RTL_ECO_DIR).new $(RTL_ECO_DIR)

# C0's RTL
# C0 is the patched RTL with the power changes of eco/c0_*.patch, applied in
# their order. Each step's RTL is kept in its own folder, for the
# equivalence proof of each step.
RTL_C0_DIR := build/rtl_c0
RTL_C0_PATCHES := $(sort $(wildcard eco/c0_*.patch))
RTL_C0 := $(patsubst rtl/%,$(RTL_C0_DIR)/%,$(RTL))

.PHONY: rtl-c0
rtl-c0: $(RTL_C0)

# The list of patches is kept in a file, so that a patch taken out also
# rebuilds the RTL.
RTL_C0_LIST := build/rtl_c0.patches

$(RTL_C0_LIST): FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_C0_PATCHES)" | cmp -s - $@ || echo "$(RTL_C0_PATCHES)" > $@

$(RTL_C0) &: $(RTL_ECO) $(RTL_C0_PATCHES) $(RTL_C0_LIST)
	rm -rf $(RTL_C0_DIR).new
	mkdir -p $(RTL_C0_DIR).new/step0
	cp $(RTL_ECO) $(RTL_C0_DIR).new/step0/
	step=0; for patch in $(RTL_C0_PATCHES); do \
	  next=$$((step + 1)); cp -r $(RTL_C0_DIR).new/step$$step $(RTL_C0_DIR).new/step$$next; \
	  patch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(RTL_C0_DIR).new/step$$next < $$patch || exit 1; \
	  ! ls $(RTL_C0_DIR).new/step$$next/*.rej 2>/dev/null || exit 1; \
	  step=$$next; \
	done; cp $(RTL_C0_DIR).new/step$$step/*.sv $(RTL_C0_DIR).new/
	rm -rf $(RTL_C0_DIR)
	mv $(RTL_C0_DIR).new $(RTL_C0_DIR)

# simulations of the layout, equivalence, protocol models and checks
include tools/scan_sim.mk
include tools/equiv.mk
include tools/views.mk
include tools/eco.mk

# B0: hold and transition ECO on the routed A0 database
.PHONY: b0
b0: $(B0_FINAL)/$(DESIGN).def $(B0_FINAL)/$(DESIGN).gds
include model/model.mk
include c0.mk
include tests/bench/bench.mk
include ci.mk
