# Gate-level simulations of the last layout on Poppy: scan shift, reset X, and
# the bad inputs that each of the project's checks must fail on

POPPY ?= poppy
SIMULATOR_COMMAND = $(POPPY) sim -nospecify --threads 4 -f {files} --top {top}
SIM_DIR = $(BUILD)/sim
SIM_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/4_cts.def $(RESULTS)/3_place.def))
SIM_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(SIM_DIR)/$(DESIGN).v)
SIM_ARGS = --netlist $(SIM_NETLIST) --top $(DESIGN) --cells $(PLATFORM_DIR)/verilog/stdcell \
  --macros tb/macros --simulator '$(SIMULATOR_COMMAND)'

.PHONY: scan-shift reset-x check-inputs

$(SIM_DIR)/$(DESIGN).v: $(SIM_DEF)
	@test -n "$(SIM_DEF)" || (echo "no placed or routed DEF under $(RESULTS)"; exit 1)
	mkdir -p $(SIM_DIR)
	env LAYOUT_DEF=$(SIM_DEF) LAYOUT_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(SIM_DIR)/netlist.log 2>&1 \
	  || (tail -5 $(SIM_DIR)/netlist.log; exit 1)

scan-shift: $(SIM_NETLIST)
	python3 scripts/scan_shift.py $(SIM_ARGS) --work $(SIM_DIR)/scan_shift

reset-x: $(SIM_NETLIST)
	python3 scripts/reset_x_sim.py $(SIM_ARGS) --work $(SIM_DIR)/reset_x

check-inputs: $(SIM_NETLIST)
	python3 tests/checks/run_checks.py --netlist $(SIM_NETLIST) --def $(SIM_DEF) \
	  --platform $(PLATFORM_DIR) --simulator '$(SIMULATOR_COMMAND)' --work $(BUILD)/checks
