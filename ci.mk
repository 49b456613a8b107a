# Continuous integration and the whole sign-off

SIGNOFF_CONFIG := signoff/pfb.toml
B0_SIGNOFF_CONFIG := signoff/pfb_b0.toml
C0_SIGNOFF_CONFIG := signoff/pfb_c0.toml
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-function-c0 ci-layout ci-early check-floorplan check-flow check-targets check-clock-slew check-b0 signoff release power-table power-breakdown

# RTL, testbench and the reference model. The sign-off command reads the
# patched RTL that design.json names.
ci-function: rtl-eco
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory refresh-bench

# C0's RTL with the locked bench, and C0's two extra benches by the simulator
ci-function-c0: rtl-c0
	signoff run $(C0_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-function-c0
	$(MAKE) --no-print-directory refresh-bench-c0 c0-bench

# the full-size flow and the B0 ECO, then their checks side by side
ci-layout: final b0
	$(MAKE) --no-print-directory -j 4 ci-early check-floorplan check-flow check-clock-slew check-b0 equiv scan-shift four-state

ci-early: final
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/ci-early

# C0 is built beside A0 and B0, and checked once A0's layout, which its pin
# check reads, is there.
ci:
	$(MAKE) --no-print-directory -j 4 ci-function ci-function-c0 ci-layout c0
	$(MAKE) --no-print-directory check-c0 check-flow-c0

# checks of the placed design, the routed flow and the targets sign-off does not measure
CHECK_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/3_place.def))

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --rtl rtl --platform $(PLATFORM_DIR)

check-flow: final
	python3 scripts/check_flow.py

check-targets: final
	python3 scripts/check_targets.py outline vt hold_buffers clock clock_slew b0 --def $(CHECK_DEF) \
	  --sdc $(SDC) --shift-sdc $(SHIFT_SDC) --work $(BUILD)/targets --platform $(PLATFORM_DIR)

# The clock nets' transitions at every corner, which sign-off judges at A0's
# 120 ps only; in CI too
check-clock-slew: final
	python3 scripts/check_targets.py clock_slew --def $(FINAL)/$(DESIGN).def \
	  --sdc $(SDC) --shift-sdc $(SHIFT_SDC) --work $(BUILD)/clock_slew --platform $(PLATFORM_DIR)

check-b0: b0
	python3 scripts/check_b0.py touch vt hold_buffers setup misses --start $(B0_START)/final/$(DESIGN).def \
	  --def $(B0_FINAL)/$(DESIGN).def --timing $(B0_WORK)/final.txt --limits signoff/pfb_b0.limits.toml \
	  --sdc $(B0_SDC) --platform $(PLATFORM_DIR)

# Rebuilds A0, B0 and C0 from the sources, and runs the whole sign-off on each
# and the own checks. A release run adds the release bars, under which an open
# item fails.
SIGNOFF_FLAGS ?=

signoff: final b0 c0 rtl-eco rtl-c0
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(C0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory scan-shift four-state equiv check-targets check-b0 power-table power-breakdown \
	  refresh-bench refresh-bench-c0 c0-bench
	$(MAKE) --no-print-directory check-c0 check-flow-c0

# The block's power by cell group, from the power runs of the last sign-off
POWER_RUN ?= the last make signoff
POWER_TABLE ?= build/signoff/power.rst

power-table:
	python3 scripts/power_table.py --run '$(POWER_RUN)' \
	  --revision A0 build/signoff/$(DESIGN)/power/instances.tsv $(RESULTS)/6_final.v signoff/pfb.limits.toml \
	  --revision B0 build/signoff/$(DESIGN)_b0/power/instances.tsv $(B0_RESULTS)/6_final.v signoff/pfb_b0.limits.toml \
	  --revision C0 build/signoff/$(DESIGN)_c0/power/instances.tsv $(C0_RESULTS)/6_final.v signoff/pfb_c0.limits.toml \
	  --output $(POWER_TABLE)

# B0's and C0's standard-cell power by unit, clocking and repair tree, from
# their last power runs
B0_POWER ?= build/signoff/$(DESIGN)_b0/power/instances.tsv
B0_ACTIVITY ?= build/signoff/$(DESIGN)_b0/activity/activity.tcl
B0_NETLIST ?= build/$(DESIGN)_b0/results/asap7/$(DESIGN)/base/6_final.v
B0_DEF ?= build/$(DESIGN)_b0/final/$(DESIGN).def
C0_POWER ?= build/signoff/$(DESIGN)_c0/power/instances.tsv
C0_ACTIVITY ?= build/signoff/$(DESIGN)_c0/activity/activity.tcl
POWER_BREAKDOWN ?= build/signoff/power_breakdown.rst

power-breakdown:
	python3 scripts/power_breakdown.py --run '$(POWER_RUN)' \
	  --revision B0 $(B0_POWER) $(B0_ACTIVITY) $(B0_NETLIST) $(B0_DEF) \
	  --revision C0 $(C0_POWER) $(C0_ACTIVITY) $(C0_RESULTS)/6_final.v $(C0_DEF) \
	  --output $(POWER_BREAKDOWN)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
