# Maipo-PFB C0 limits: the B0 limits, re-implemented in the same outline with a fifth less
# standard-cell power at the same workload
kind = "block"
kit = "asap7"

# twice the planned 80,000 cells, a ceiling for synthesis
cells = 160000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.09

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# port budgets by interface
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cell_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# core reset and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# scan shift at 100 MHz, the register port's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# boundary drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram_256x64 = 2.0
# the whole workload run in the functional mode at TT, as for A0 and B0
workload = "test=workload"
mode = "func"
corner = "TT"

# sustained fetch rate over 64 banks, and the peak cell rate
[[goal]]
figure = "bench_cycles_per_fetch"
max = 3.0

[[goal]]
figure = "bench_peak_cells_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 306.72 x 220.32 um die, 66% utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 67578

# Power at TT on the workload. power_mw holds the standard cells and every
# macro at its Liberty power plus its macro_mw, so the bound is on the standard
# cells alone: 20% below the 33.54 mW of release 1.0.1 (A0 and B0).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 26.83

# the whole workload run, 18,628 ns in release 1.0.1, with no window
[[goal]]
figure = "workload_ns"
min = 18600
