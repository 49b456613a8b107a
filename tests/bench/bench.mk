# Extra benches: the second four-state stimulus, on the patched RTL, on C0's
# RTL and on C0's netlist, and the two benches that sign-off also runs, C0's
# clock gate bench (pfb_c0_tb, C0 only) and the refresh gap bench
# (pfb_refresh_tb, A0 and C0).

FOUR_STATE_MORE = $(FOUR_STATE) --testbench tests/bench/pfb_four_state_more_tb.sv \
  --testbench-top pfb_four_state_more_tb

.PHONY: four-state-more-rtl four-state-more-released four-state-more-c0-rtl four-state-more-c0

four-state-more-rtl: rtl-eco
	$(FOUR_STATE_MORE) --rtl $(RTL_ECO) --work $(FOUR_STATE_DIR)/four_state_more_rtl

# The released RTL shows unknown outputs here too, as in the first stimulus.
four-state-more-released:
	$(FOUR_STATE_MORE) --rtl $(RTL) --expect-unknown cell_error@647 cell_data@647 reg_rdata@1743 \
	  --work $(FOUR_STATE_DIR)/four_state_more_released

four-state-more-c0-rtl: rtl-c0
	$(FOUR_STATE_MORE) --rtl $(RTL_C0) --work $(FOUR_STATE_DIR)/four_state_more_c0_rtl

four-state-more-c0:
	$(FOUR_STATE_MORE) --netlist $(C0_RESULTS)/6_final.v --work $(FOUR_STATE_DIR)/four_state_more_c0

# The refresh gap bench and C0's clock gate bench, run by the simulator on
# their own. Sign-off runs them only inside its coverage and mutant checks,
# which stop at the locked testbench's open run (signoff/pending).
EXTRA_BENCH = python3 scripts/run_bench.py --top $(DESIGN) --cells $(PLATFORM_DIR)/verilog/stdcell --macros tb/macros \
  --simulator '$(SIMULATOR_COMMAND)'
REFRESH_BENCH = $(EXTRA_BENCH) --testbench tb/pfb_tb_pkg.sv tests/bench/pfb_refresh_tb.sv --testbench-top pfb_refresh_tb \
  --plusargs '+test=restart +seed=1' --plusargs '+test=disable +seed=2' \
  --plusargs '+test=idle +seed=3'
C0_BENCH = $(EXTRA_BENCH) --testbench tb/pfb_tb_pkg.sv tests/bench/pfb_c0_tb.sv --testbench-top pfb_c0_tb \
  --plusargs '+test=groups +seed=1' --plusargs '+test=window +seed=2' --plusargs '+test=reset +seed=3' \
  --plusargs '+test=refresh +seed=4'

.PHONY: refresh-bench refresh-bench-c0 c0-bench

refresh-bench: rtl-eco
	$(REFRESH_BENCH) --rtl $(RTL_ECO) --work build/bench/refresh

refresh-bench-c0: rtl-c0
	$(REFRESH_BENCH) --rtl $(RTL_C0) --work build/bench/refresh_c0

c0-bench: rtl-c0
	$(C0_BENCH) --rtl $(RTL_C0) --work build/bench/c0
