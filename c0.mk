# C0: the power-recovery revision, built from its own RTL in A0's outline and pins

C0_BUILD := build/$(DESIGN)_c0
C0_SDC := constraints/pfb_c0_func.sdc
C0_SHIFT_SDC := constraints/pfb_c0_shift.sdc
C0_FLOW_CONFIG := flow/config_c0.mk
C0_RESULTS := $(C0_BUILD)/results/asap7/$(DESIGN)/base
C0_SETTINGS = BUILD=$(C0_BUILD) SYNTH_RTL="$(RTL_C0)" SDC=$(C0_SDC) SHIFT_SDC=$(C0_SHIFT_SDC) FLOW_CONFIG=$(C0_FLOW_CONFIG) \
  FLOW_CONFIG_INPUTS="flow/config.mk $(C0_FLOW_CONFIG)"

.PHONY: c0 c0-place c0-cts c0-route
c0: rtl-c0
	$(MAKE) --no-print-directory final $(C0_SETTINGS)

c0-place c0-cts c0-route: c0-%: rtl-c0
	$(MAKE) --no-print-directory $* $(C0_SETTINGS)
