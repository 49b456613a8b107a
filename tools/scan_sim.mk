# Simulations on Poppy: scan shift of the last layout and of C0, the
# four-state traffic check of the RTL and the layouts, and the bad inputs that
# each of the project's checks must fail on

POPPY ?= poppy
SIMULATOR_COMMAND = $(POPPY) sim -nospecify --threads 4 -f {files} --top {top}
SIM_DIR = $(BUILD)/sim
SIM_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/4_cts.def $(RESULTS)/3_place.def))
SIM_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(SIM_DIR)/$(DESIGN).v)
SIM_ARGS = --netlist $(SIM_NETLIST) --top $(DESIGN) --cells $(PLATFORM_DIR)/verilog/stdcell \
  --macros tb/macros --simulator '$(SIMULATOR_COMMAND)'

.PHONY: scan-shift check-inputs

$(SIM_DIR)/$(DESIGN).v: $(SIM_DEF)
	@test -n "$(SIM_DEF)" || (echo "no placed or routed DEF under $(RESULTS)"; exit 1)
	mkdir -p $(SIM_DIR)
	env LAYOUT_DEF=$(SIM_DEF) LAYOUT_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(SIM_DIR)/netlist.log 2>&1 \
	  || (tail -5 $(SIM_DIR)/netlist.log; exit 1)

scan-shift: $(SIM_NETLIST)
	python3 scripts/scan_shift.py $(SIM_ARGS) --work $(SIM_DIR)/scan_shift

# C0's variables come from c0.mk, which is read after this file.
.PHONY: scan-shift-c0
scan-shift-c0:
	@test -f $(C0_RESULTS)/6_final.v || (echo "scan-shift-c0: no netlist $(C0_RESULTS)/6_final.v"; exit 1)
	python3 scripts/scan_shift.py --netlist $(C0_RESULTS)/6_final.v --top $(DESIGN) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --macros tb/macros --simulator '$(SIMULATOR_COMMAND)' \
	  --work $(C0_BUILD)/sim/scan_shift

# four-state traffic check
# B0's variables come from eco.mk, which is read after this file, so its
# netlist is named in the recipe alone. The released RTL is known to show
# unknown control outputs, and its target passes only when the check fails
# on exactly those, each given by its first unknown edge after t0.
FOUR_STATE_DIR = build/sim
FOUR_STATE = python3 scripts/four_state_sim.py --top $(DESIGN) --cells $(PLATFORM_DIR)/verilog/stdcell \
  --macros tb/macros --simulator '$(SIMULATOR_COMMAND)'

.PHONY: four-state four-state-rtl four-state-released four-state-a0 four-state-b0

four-state: four-state-rtl four-state-released four-state-a0 four-state-b0

four-state-rtl: rtl-eco
	$(FOUR_STATE) --rtl $(RTL_ECO) --work $(FOUR_STATE_DIR)/four_state_rtl

four-state-released:
	$(FOUR_STATE) --rtl $(RTL) --expect-unknown cell_error@606 reg_rdata@1391 \
	  --work $(FOUR_STATE_DIR)/four_state_released

# A0 stays as it was built, and its bank timers' clock gates keep their
# enables unknown from an unknown start, so its target, too, passes only when
# the check fails that way. B0's ECO mends them.
four-state-a0:
	$(FOUR_STATE) --netlist $(RESULTS)/6_final.v \
	  --expect-unknown mem0_valid@1024 mem1_valid@1024 mem2_valid@1024 mem3_valid@1024 reg_rdata@1479 \
	  --work $(FOUR_STATE_DIR)/four_state_a0

four-state-b0:
	$(FOUR_STATE) --netlist $(B0_RESULTS)/6_final.v --work $(FOUR_STATE_DIR)/four_state_b0

# C0 has its own RTL, and its netlist has no functional ECO, so both must pass
# with no unknown control output.
.PHONY: four-state-c0-rtl four-state-c0

four-state-c0-rtl: rtl-c0
	$(FOUR_STATE) --rtl $(RTL_C0) --work $(FOUR_STATE_DIR)/four_state_c0_rtl

four-state-c0:
	$(FOUR_STATE) --netlist $(C0_RESULTS)/6_final.v --work $(FOUR_STATE_DIR)/four_state_c0

check-inputs: $(SIM_NETLIST)
	python3 tests/checks/run_checks.py --netlist $(SIM_NETLIST) --def $(SIM_DEF) \
	  --platform $(PLATFORM_DIR) --simulator '$(SIMULATOR_COMMAND)' --work $(BUILD)/checks
