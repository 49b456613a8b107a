# Extra benches of C0: the second four-state stimulus, on the patched RTL, on
# C0's RTL and on C0's netlist

FOUR_STATE_MORE = $(FOUR_STATE) --testbench tests/bench/pfb_four_state_more_tb.sv \
  --testbench-top pfb_four_state_more_tb

.PHONY: four-state-more-rtl four-state-more-released four-state-more-c0-rtl four-state-more-c0

four-state-more-rtl: rtl-eco
	$(FOUR_STATE_MORE) --rtl $(RTL_ECO) --work $(FOUR_STATE_DIR)/four_state_more_rtl

# The released RTL shows unknown outputs here too, as in the first stimulus.
four-state-more-released:
	$(FOUR_STATE_MORE) --rtl $(RTL) --expect-unknown --work $(FOUR_STATE_DIR)/four_state_more_released

four-state-more-c0-rtl: rtl-c0
	$(FOUR_STATE_MORE) --rtl $(RTL_C0) --work $(FOUR_STATE_DIR)/four_state_more_c0_rtl

four-state-more-c0:
	$(FOUR_STATE_MORE) --netlist $(C0_RESULTS)/6_final.v --work $(FOUR_STATE_DIR)/four_state_more_c0
