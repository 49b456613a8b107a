# Tool command lines of the pfb build: gatesyn synthesizes, laypnr lays out.

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# The layout flow runs on laypnr in place of openroad.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

# synthesis
SYNTH_LIBERTY = \
  $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

define run_synthesis
	mkdir -p $(SYNTH)
	env DESIGN_NAME=$(DESIGN) WINDOW_DEPTH=$(WINDOW_DEPTH) \
	  SYNTH_SOURCES="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(abspath $(SDC)) \
	  SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $@) \
	  SYNTH_REPORTS=$(abspath $(SYNTH)) SYNTH_STAGES=$(abspath $(BUILD))/synth_stages \
	  $(GATESYN) --run-record $(abspath $(SYNTH))/record.json tools/synth.tcl \
	  > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH)/synth.log
endef

# standard-cell power of a C0 stage at TT, with the activity of a routed
# layout's sign-off power run, to judge a change before routing
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_ACTIVITY ?= build/signoff/$(DESIGN)_c0-power/activity/activity.tcl
ESTIMATE_DIR = $(C0_BUILD)/power_estimate

.PHONY: power-estimate-c0
power-estimate-c0:
	@test -f $(ESTIMATE_ACTIVITY) || (echo "power-estimate-c0: no activity file $(ESTIMATE_ACTIVITY)"; exit 1)
	mkdir -p $(ESTIMATE_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE_DB=$(C0_RESULTS)/$(ESTIMATE_STAGE).odb \
	  ESTIMATE_SDC=$(C0_RESULTS)/$(ESTIMATE_STAGE).sdc ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_OUT=$(ESTIMATE_DIR)/$(ESTIMATE_STAGE).txt \
	  $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/power_estimate.tcl \
	  > $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log 2>&1 || (tail -20 $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log; exit 1)
	grep -E "^annotated|^Total" $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).txt $(ESTIMATE_DIR)/$(ESTIMATE_STAGE).log
