# C0: the power-recovery revision, built from its own RTL in A0's outline and pins

C0_BUILD := build/$(DESIGN)_c0
C0_SDC := constraints/pfb_c0_func.sdc
C0_SHIFT_SDC := constraints/pfb_c0_shift.sdc
C0_FLOW_CONFIG := flow/config_c0.mk
C0_RESULTS := $(C0_BUILD)/results/asap7/$(DESIGN)/base
C0_REPORTS := $(C0_BUILD)/reports/asap7/$(DESIGN)/base
C0_SETTINGS = BUILD=$(C0_BUILD) SYNTH_RTL="$(RTL_C0)" SDC=$(C0_SDC) SHIFT_SDC=$(C0_SHIFT_SDC) FLOW_CONFIG=$(C0_FLOW_CONFIG) \
  FLOW_CONFIG_INPUTS="flow/config.mk $(C0_FLOW_CONFIG) tools/layout_c0.mk" PLACE_EXTRA_INPUTS=flow/pins_a0.tcl \
  ROUTE_EXTRA_INPUTS="tools/route_repair.tcl tools/route_settings_c0.tcl flow/route_recover.tcl"

# The released pins, fixed before the pin placer runs in A0's and C0's flows.
# The file is committed, and make pins-a0 writes it again from A0's DEF.
.PHONY: pins-a0
pins-a0: final
	python3 scripts/pin_placement.py --def $(FINAL)/$(DESIGN).def --name "A0's routed DEF" --output flow/pins_a0.tcl

.PHONY: c0 c0-place c0-cts c0-route
c0: rtl-c0
	$(MAKE) --no-print-directory final $(C0_SETTINGS)

c0-place c0-cts c0-route: c0-%: rtl-c0
	$(MAKE) --no-print-directory $* $(C0_SETTINGS)

# C0's own checks
# The pin check holds C0 to the released A0 layout, which the chip's floorplan
# was drawn around.
C0_DEF = $(C0_BUILD)/final/$(DESIGN).def
C0_PIN_REFERENCE ?= build/$(DESIGN)/final/$(DESIGN).def

.PHONY: check-c0 check-pins-c0 check-targets-c0 check-flow-c0

check-c0: c0 final
	$(MAKE) --no-print-directory -j 4 check-pins-c0 check-targets-c0 scan-shift-c0 four-state-c0-rtl four-state-c0 \
	  four-state-more-c0-rtl four-state-more-c0 equiv-c0

check-pins-c0:
	python3 scripts/check_pins.py --def $(C0_DEF) --reference $(C0_PIN_REFERENCE)

# C0's routed layout by the flow gate, whose rows for C0 in signoff/pending
# are keyed pfb_c0/flow-...
check-flow-c0: c0
	python3 scripts/check_flow.py --design $(DESIGN)_c0 --results $(C0_RESULTS) --reports $(C0_REPORTS) \
	  --config $(C0_FLOW_CONFIG) --sdc func=$(C0_SDC) --sdc shift=$(C0_SHIFT_SDC) --out $(C0_BUILD)/ci

# The b0 part is left out. It is a dry run of B0's limits on an A0 layout,
# while C0's flow and sign-off work to those limits themselves. C0 keeps A0's
# core, which was sized for A0's cells at 66%, and its cells fill more of it.
# That is a miss that the README lists.
C0_KNOWN_MISSES ?= utilization

check-targets-c0:
	python3 scripts/check_targets.py outline vt hold_buffers clock --def $(C0_DEF) \
	  --sdc $(C0_SDC) --shift-sdc $(C0_SHIFT_SDC) --work $(C0_BUILD)/targets --platform $(PLATFORM_DIR) \
	  $(addprefix --known-miss ,$(C0_KNOWN_MISSES))
