# Continuous integration and the whole sign-off

SIGNOFF_CONFIG := signoff/pfb.toml
B0_SIGNOFF_CONFIG := signoff/pfb_b0.toml
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early check-floorplan check-flow check-targets check-b0 signoff release power-table

# RTL, testbench and the reference model. The sign-off command reads the
# patched RTL that design.json names.
ci-function: rtl-eco
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function
	python3 -m pytest -q tests

# the full-size flow and the B0 ECO, then their checks side by side
ci-layout: final b0
	$(MAKE) --no-print-directory -j 4 ci-early check-floorplan check-flow equiv scan-shift four-state

ci-early: final
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/ci-early

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

# checks of the placed design, the routed flow and the targets sign-off does not measure
CHECK_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/3_place.def))

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --rtl rtl --platform $(PLATFORM_DIR)

check-flow: final
	python3 scripts/check_flow.py

check-targets: final
	python3 scripts/check_targets.py outline vt hold_buffers clock b0 --def $(CHECK_DEF) \
	  --sdc $(SDC) --shift-sdc $(SHIFT_SDC) --work $(BUILD)/targets --platform $(PLATFORM_DIR)

check-b0: b0
	python3 scripts/check_b0.py touch vt hold_buffers setup --start $(B0_START)/final/$(DESIGN).def \
	  --def $(B0_FINAL)/$(DESIGN).def --timing $(B0_WORK)/final.txt --platform $(PLATFORM_DIR)

# Rebuilds A0 and then B0 from the sources, and runs the whole sign-off on each
# and the own checks. A release run adds the release bars, under which an open
# item fails.
SIGNOFF_FLAGS ?=

signoff: final b0 rtl-eco
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory scan-shift four-state equiv check-targets check-b0 power-table

# The block's power by cell group, from the power runs of the last sign-off
POWER_RUN ?= the last make signoff
POWER_TABLE ?= build/signoff/power.rst

power-table:
	python3 scripts/power_table.py --run '$(POWER_RUN)' \
	  --revision A0 build/signoff/$(DESIGN)/power/instances.tsv $(RESULTS)/6_final.v signoff/pfb.limits.toml \
	  --revision B0 build/signoff/$(DESIGN)_b0/power/instances.tsv $(B0_RESULTS)/6_final.v signoff/pfb_b0.limits.toml \
	  --output $(POWER_TABLE)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
