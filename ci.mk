# Continuous integration and the whole sign-off

SIGNOFF_CONFIG := signoff/pfb.toml
B0_SIGNOFF_CONFIG := signoff/pfb_b0.toml
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early check-floorplan check-flow check-targets check-b0 signoff release

# RTL, testbench and the reference model
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function
	python3 -m pytest -q tests

# the full-size flow, then its checks side by side
ci-layout: final
	$(MAKE) --no-print-directory -j 4 ci-early check-floorplan check-flow equiv scan-shift reset-x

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

signoff: final b0
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory scan-shift reset-x check-targets check-b0

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
