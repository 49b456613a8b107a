# B0 stage: hold and transition ECO on the routed A0 database. laypnr
# repairs and reroutes in rounds, OpenROAD extracts the parasitics between
# them as sign-off does, and the flow's finishing steps write the DEF and GDS.

B0_START ?= $(BUILD)
B0_BUILD ?= build/$(DESIGN)_b0
B0_START_RESULTS = $(B0_START)/results/asap7/$(DESIGN)/base
B0_WORK = $(B0_BUILD)/eco
B0_RESULTS = $(B0_BUILD)/results/asap7/$(DESIGN)/base
B0_LOGS = $(B0_BUILD)/logs/asap7/$(DESIGN)/base
B0_FINAL = $(B0_BUILD)/final
B0_STAMPS = $(B0_BUILD)/stamps
B0_LIBERTY = $(B0_BUILD)/liberty

# repair settings
# Hold is repaired 1 ps past B0's 10 ps uncertainty, for the wires that the
# reroute changes; transitions are held to the SDC's 90 ps.
B0_HOLD_MARGIN = 1
B0_SLEW_MARGIN = 0
B0_HOLD_ITERATIONS = 100
B0_TOUCH_SHARE = 0.03
# laypnr's own options. Its hold repair pads every end towards the margin
# unless told otherwise (3,026 buffers for 16 ends under a 2 ps margin), so it
# pads only the ends that miss, keeps the logic and moves no cell itself.
B0_HOLD_OPTIONS = -hold_missed_only -skip_cell_moves
B0_OPT_CONFIG = -keep_logic 1
# Nets that the repair leaves over the transition limit are routed again on
# M5 to M7, whose wires are wider and faster.
B0_UPPER_LAYERS = set_net_routing -layers M5-M7
B0_SDC := constraints/pfb_b0_func.sdc constraints/pfb_b0_shift.sdc
B0_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# The reset ECO's pick of a reset net: wire cost in ps per um and radius in um
B0_RESET_WIRE_PS_PER_UM = 2
B0_RESET_RADIUS_UM = 20
B0_FILL_CELLS = $(strip $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(vt))))

B0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(B0_BUILD)) NUM_CORES=$(THREADS)

# stage inputs
# As in the Makefile, a stamp holds a hash of the inputs and changes only with
# their content. The A0 layout counts by content too.
B0_EXTRACT_INPUTS := eco/extract.tcl
B0_FOUR_STATE_INPUTS := eco/four_state.tcl $(word 1,$(B0_SDC)) tools/eco.mk
B0_ROUND_INPUTS := eco/b0_round.tcl $(B0_SDC) $(SDC) $(SHIFT_SDC) tools/eco.mk
B0_SETTINGS = $(THREADS) $(B0_HOLD_MARGIN) $(B0_SLEW_MARGIN) $(B0_HOLD_ITERATIONS) $(B0_TOUCH_SHARE) \
  $(B0_HOLD_OPTIONS) $(B0_OPT_CONFIG) $(B0_UPPER_LAYERS)

$(B0_STAMPS)/extract.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(B0_EXTRACT_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_STAMPS)/round.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(B0_SETTINGS)"; sha256sum $(B0_ROUND_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_STAMPS)/four_state.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(B0_RESET_WIRE_PS_PER_UM) $(B0_RESET_RADIUS_UM)"; sha256sum $(B0_FOUR_STATE_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_STAMPS)/start.sha: $(B0_START)/final/$(DESIGN).def FORCE
	@mkdir -p $(@D)
	@sha256sum $(B0_START)/final/$(DESIGN).def $(B0_START_RESULTS)/6_final.odb | sed 's| .*||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off times the clock gates' registers in shift mode with the gates'
# conditions on ENA and SE taken off, so the ECO reads copies made alike.
$(B0_LIBERTY)/done: $(B0_STAMPS)/round.sha
	mkdir -p $(@D)
	for lib in $(LIB_DIR)/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	  sed '/timing_type : combinational_/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $(@D)/$$(basename $$lib); \
	done
	touch $@

# functional ECO
# The core reset opens the bank timers' clock gates, for four-state
# simulations of the netlist. The rounds start from its result.
$(B0_WORK)/four_state.odb: $(B0_STAMPS)/start.sha $(B0_STAMPS)/four_state.sha
	mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(THREADS) ECO_START=$(B0_START_RESULTS)/6_final.odb \
	  ECO_SPEF=$(B0_START_RESULTS)/6_final.spef ECO_SDC_FUNC=$(word 1,$(B0_SDC)) \
	  ECO_RESET_WIRE_PS_PER_UM=$(B0_RESET_WIRE_PS_PER_UM) ECO_RESET_RADIUS_UM=$(B0_RESET_RADIUS_UM) \
	  ECO_OUT=$(B0_WORK)/four_state ECO_FILL_CELLS="$(B0_FILL_CELLS)" $(LAYPNR) -no_init -no_splash -exit eco/four_state.tcl \
	  > $(B0_WORK)/four_state.log 2>&1 || (tail -20 $(B0_WORK)/four_state.log; exit 1)
	grep -E "FLW-08(1[378]|22)" $(B0_WORK)/four_state.log

# parasitics
B0_EXTRACT = env PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit eco/extract.tcl

$(B0_WORK)/start.spef: $(B0_WORK)/four_state.odb $(B0_STAMPS)/extract.sha
	mkdir -p $(@D)
	ECO_DEF=$(B0_WORK)/four_state.def ECO_SPEF=$@ $(B0_EXTRACT) > $(B0_WORK)/start_extract.log 2>&1 \
	  || (tail -5 $(B0_WORK)/start_extract.log; exit 1)

# A round that changed nothing keeps the parasitics that it read.
$(B0_WORK)/round%.spef: $(B0_WORK)/round%.odb
	if [ "$$(cat $(B0_WORK)/round$*.count)" = 0 ]; then cp $(B0_WORK)/round$*_start.spef $@; \
	else ECO_DEF=$(B0_WORK)/round$*.def ECO_SPEF=$@ $(B0_EXTRACT) > $(B0_WORK)/round$*_extract.log 2>&1 \
	  || (tail -5 $(B0_WORK)/round$*_extract.log; exit 1); fi

# rounds
# The modes are read as sign-off reads them, without the flow's SCAN_EN_FREE.
B0_ROUND = env -u SCAN_EN_FREE PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(THREADS) \
  ECO_LIBERTY=$(abspath $(B0_LIBERTY)) ECO_DONT_USE="$(B0_DONT_USE)" ECO_FILL_CELLS="$(B0_FILL_CELLS)" \
  ECO_SDC_FUNC=$(word 1,$(B0_SDC)) ECO_SDC_SHIFT=$(word 2,$(B0_SDC)) \
  ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) ECO_SLEW_MARGIN=$(B0_SLEW_MARGIN) \
  ECO_HOLD_ITERATIONS=$(B0_HOLD_ITERATIONS) ECO_TOUCH_SHARE=$(B0_TOUCH_SHARE) \
  ECO_HOLD_OPTIONS="$(B0_HOLD_OPTIONS)" ECO_OPT_CONFIG="$(B0_OPT_CONFIG)" ECO_UPPER_LAYERS="$(B0_UPPER_LAYERS)" \
  $(LAYPNR) -no_init -no_splash -exit eco/b0_round.tcl

$(B0_WORK)/round1.odb: $(B0_WORK)/start.spef $(B0_STAMPS)/round.sha $(B0_LIBERTY)/done
	cp $(B0_WORK)/start.spef $(B0_WORK)/round1_start.spef
	ECO_ROUND=1 ECO_START=$(B0_WORK)/four_state.odb ECO_SPEF=$(B0_WORK)/round1_start.spef \
	  ECO_PREVIOUS= ECO_REPORT_ONLY=0 ECO_OUT=$(B0_WORK)/round1 $(B0_ROUND) > $(B0_WORK)/round1.log 2>&1 \
	  || (tail -20 $(B0_WORK)/round1.log; exit 1)
	cat $(B0_WORK)/round1.txt

$(B0_WORK)/round2.odb: $(B0_WORK)/round1.spef
	cp $(B0_WORK)/round1.spef $(B0_WORK)/round2_start.spef
	ECO_ROUND=2 ECO_START=$(B0_WORK)/round1.odb ECO_SPEF=$(B0_WORK)/round2_start.spef \
	  ECO_PREVIOUS=$(B0_WORK)/round1.txt ECO_REPORT_ONLY=0 ECO_OUT=$(B0_WORK)/round2 $(B0_ROUND) \
	  > $(B0_WORK)/round2.log 2>&1 || (tail -20 $(B0_WORK)/round2.log; exit 1)
	cat $(B0_WORK)/round2.txt

# What the last round leaves, on its own extracted parasitics: the ECO's final
# timing report.
$(B0_WORK)/final.txt: $(B0_WORK)/round2.spef
	ECO_ROUND=final ECO_START=$(B0_WORK)/round2.odb ECO_SPEF=$< \
	  ECO_PREVIOUS= ECO_REPORT_ONLY=1 ECO_OUT=$(B0_WORK)/final $(B0_ROUND) > $(B0_WORK)/final.log 2>&1 \
	  || (tail -20 $(B0_WORK)/final.log; exit 1)
	cat $@

# The flow's finishing steps write the final database, DEF and GDS from the
# last round, as for A0.
$(B0_FINAL)/$(DESIGN).def $(B0_FINAL)/$(DESIGN).gds &: $(B0_WORK)/final.txt
	mkdir -p $(B0_RESULTS) $(B0_LOGS) $(B0_FINAL)
	cp $(B0_WORK)/round2.odb $(B0_RESULTS)/6_1_fill.odb
	cp $(B0_WORK)/round2.sdc $(B0_RESULTS)/6_1_fill.sdc
	$(B0_FLOW) do-6_report
	$(B0_FLOW) do-gds
	cp $(B0_RESULTS)/6_final.def $(B0_FINAL)/$(DESIGN).def
	cp $(B0_RESULTS)/6_final.gds $(B0_FINAL)/$(DESIGN).gds
