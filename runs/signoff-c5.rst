signoff-c5: make signoff from a clean clone, both revisions signed off
======================================================================

Run c5 is the closing A0 layout (c4's design with 2 um M9 straps), and its B0
is the ECO on it. This run is the project's sign-off: make signoff in a
fresh clone of commit b6d3f97 ("Specification's throughput estimate at the
frozen window depth of 80, with the random spread's measured figure"), with an
empty build folder, on 2026-12-20 at 8 threads. It rebuilt synthesis, the A0
flow to GDS and the B0 ECO, then ran the whole sign-off command on
signoff/pfb.toml and on signoff/pfb_b0.toml, one after the other, and
then the project's own checks. It took 2 h 33 min: the A0 build 6 minutes, the
B0 ECO 9, the A0 sign-off 56, the B0 sign-off 57 and the own checks 24.

Both revisions pass: SIGNOFF PASS for pfb (29 checks passed, 5 not
applicable) and for pfb_b0 (30 passed, 4 not applicable), and every own
check passed. The record check compared this run's figures with
runs/signoff.csv (written by the c4 runs) and passed in both. The layout
is c4's cell for cell, so every figure is within rounding of c4's.

A0
--

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 97 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  structure    7 of 7 items passed, 182 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  macros       11 of 11 items passed, 364 s
    PASS  crossings    5 of 5 items passed, 464 s
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 579 s
    PASS  rtl          6 of 6 items passed, 807 s
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  electrical   13 of 13 items passed, 877 s
    PASS  parasitics   3 of 3 items passed, 881 s
    PASS  slack        36 of 36 items passed, 894 s
    PASS  corners      11 of 11 items passed, 902 s
    PASS  lvs          7 of 7 items passed, 986 s
    PASS  power        4 of 4 items passed, 1775 s
    PASS  routing      6 of 6 items passed, 1977 s
    PASS  drc          3 of 3 items passed, 2081 s
    PASS  ir           2 of 2 items passed, 2102 s
    PASS  exceptions   3 of 3 items passed, 3338 s
    PASS  clocks       16 of 16 items passed, 3338 s
    PASS  constrained  19 of 19 items passed, 3339 s
    PASS  sdc          23 of 23 items passed, 3340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_fetch=2.219 bench_peak_cells_per_cycle=1
        bench_cycles=20494 bench_spread_cycles_per_fetch=1.686
        synth_cells=75011 die_area_um2=67577 core_area_um2=65318
        cell_area_um2=16318 wire_length_um=1.0905e+06 power_mw=149.39
        period_ns=0.909 setup_slack_ns=0.043006 hold_slack_ns=0.008015
        timed_endpoints=93324 exceptions=10 excepted_endpoints=556
        max_delays_ns=0.909
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B0
--

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 117 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  macros       11 of 11 items passed, 464 s
    PASS  crossings    5 of 5 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  parasitics   3 of 3 items passed, 723 s
    PASS  electrical   13 of 13 items passed, 724 s
    PASS  slack        36 of 36 items passed, 744 s
    PASS  corners      11 of 11 items passed, 758 s
    PASS  frozen       6 of 6 items passed, 864 s
    PASS  rtl          6 of 6 items passed, 907 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  lvs          7 of 7 items passed, 1090 s
    PASS  power        4 of 4 items passed, 1781 s
    PASS  routing      6 of 6 items passed, 1794 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  drc          3 of 3 items passed, 2171 s
    PASS  exceptions   3 of 3 items passed, 3433 s
    PASS  constrained  19 of 19 items passed, 3435 s
    PASS  clocks       16 of 16 items passed, 3435 s
    PASS  sdc          23 of 23 items passed, 3438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_fetch=2.219 bench_peak_cells_per_cycle=1
        bench_cycles=20494 bench_spread_cycles_per_fetch=1.686
        synth_cells=75011 die_area_um2=67577 core_area_um2=65318
        cell_area_um2=16318 wire_length_um=1.0902e+06 power_mw=149.39
        period_ns=0.909 setup_slack_ns=0.043006 hold_slack_ns=0.003015
        timed_endpoints=93324 exceptions=10 excepted_endpoints=556
        max_delays_ns=0.909
    SIGNOFF PASS pfb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (5 ps hold uncertainty)
     - B0 (10 ps hold uncertainty)
   * - Setup func SS / TT / FF (ps)
     - +43.0 / +166.5 / +220.9
     - +43.0 / +167.0 / +221.7
   * - Hold func SS / TT / FF (ps)
     - +20.7 / +13.5 / +8.0
     - +15.7 / +8.5 / +3.0
   * - Setup shift SS / TT / FF (ps)
     - +175.5 / +425.2 / +558.6
     - +175.5 / +425.2 / +558.6
   * - Hold shift SS / TT / FF (ps)
     - +20.7 / +13.5 / +8.0
     - +15.7 / +8.5 / +3.0
   * - Static IR drop VDD / VSS
     - 1.38% / 1.46%
     - 1.38% / 1.46%
   * - Sign-off power figure (TT, workload; counts each macro twice,
       see ``runs/power.rst``)
     - 149.4 mW
     - 149.4 mW
   * - DRC, LVS, routing
     - pass
     - pass
   * - Frozen ports, logic, pins, pin order, outline, clock tree
     -
     - 0 changes each

The power row is the sign-off figure and not the block's power. It counts each
macro twice, at its Liberty power and again at the specification's figure, and
the IR drop is taken with the same power. With the macros at the
specification's figures alone the block draws 93.5 mW (run record Power by
cell group).

The own checks, in the same run::

    PASS scan shift: 16 chains, 20710 flops
    RESET X PASS: 406 core and 40 register samples
    PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
    PASS  utilization            65.7% (cells, taps and macros over the core; target 66% within 2 points)
    PASS  slvt_share             11545 of 110517 cells SLVT, 10.4% (limit 28%); LVT 10029, RVT 88943
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16317.8 um2, 3.02% of the cell area (limit 7%)
    NOTE  slow  clk_insertion          382.7 to 417.7 ps, mean 397.6
    PASS  slow  clk_skew               35.0 ps across the flops (limit 60)
    PASS  slow  clk_macro_tap          18 macros at 291.5 to 315.1 ps, 92.5 ps before the mean flop (60 to 100)
    NOTE  fast  clk_insertion          230.8 to 259.4 ps, mean 242.8
    PASS  fast  clk_skew               28.7 ps across the flops (limit 60)
    PASS  fast  clk_macro_tap          18 macros at 173.3 to 191.6 ps, 58.2 ps before the mean flop (40 to 75)
    PASS  b0_touch               8 nets above 90 ps at SS and 0 endpoints under 10 ps of hold slack at FF (func and shift): at least 8 instances against 3316, 3% of 110535
    PASS  b0_touched             11 of 110535 A0 instances added, resized, moved or removed, 0.01% (limit 3%, aim 2%)
    PASS  slvt_share             11551 of 110522 cells SLVT, 10.5% (limit 28%); LVT 10029, RVT 88942
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16318.3 um2, 3.02% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 42.9 ps over func, shift (build/pfb_b0/eco/final.txt)

The first two slvt_share and hold_buffers lines are A0's
(check_targets.py), the last two B0's (check_b0.py). B0 added 5 cells
and resized 6, all for the 8 pins over 90 ps at SS.

``make views`` then built both revisions' views in the same clone (GDS,
abstract LEF, netlist, SPEF per corner, Liberty at SS, TT and FF, SDC per
mode). Each corner's Liberty model was written in a session of its own, and
their clock-to-output arcs differ as they should: ``mem0_valid`` rises 559 ps
after the clock at SS, 406 ps at TT and 321 ps at FF (smallest load and
slew).

Worst paths, A0
---------------

From the run's timing reports (scripts/worst_paths.py), five a mode,
corner and check:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - 43.0
     - ``u_regs.increment[17]$_DFF_P_``
     - ``u_regs.g_counter[4].count[31]$_SDFF_PP0_``
   * - func, SS, setup
     - 52.6
     - ``rst_n``
     - ``u_regs.latency[6]$_SDFFE_PP1P_``
   * - func, SS, setup
     - 52.8
     - ``rst_n``
     - ``u_slots.present[46]$_SDFF_PP0_``
   * - func, SS, setup
     - 54.5
     - ``u_regs.t_refi[3]$_SDFFE_PP0P_``
     - ``g_channel[0].u_bank_timers.start_in_gap$_DFF_P_``
   * - func, SS, setup
     - 55.1
     - ``u_regs.increment[17]$_DFF_P_``
     - ``u_regs.g_counter[4].count[30]$_SDFF_PP0_``
   * - func, SS, hold
     - 20.7
     - ``g_channel[3].u_req_port.mem_addr[3]$_DFF_P_``
     - ``u_window.g_entry[25].channel[0]$_DFF_P_``
   * - func, SS, hold
     - 22.6
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - func, SS, hold
     - 22.8
     - ``g_channel[0].u_req_port.mem_addr[12]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[12]$_DFF_P_``
   * - func, SS, hold
     - 23.0
     - ``u_window.candidate[133]$_DFF_P_``
     - ``u_window.g_entry[14].channel[3]$_DFF_P_``
   * - func, SS, hold
     - 23.2
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - func, FF, setup
     - 220.9
     - ``rst_n``
     - ``u_window.free_entry[19]$_SDFF_PP0_``
   * - func, FF, setup
     - 221.9
     - ``rst_n``
     - ``u_window.free_entry[21]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.4
     - ``rst_n``
     - ``u_window.free_entry[20]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.6
     - ``rst_n``
     - ``u_window.free_entry[18]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.8
     - ``rst_n``
     - ``u_window.free_entry[22]$_SDFF_PP0_``
   * - func, FF, hold
     - 8.0
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - func, FF, hold
     - 8.7
     - ``g_channel[3].u_req_port.mem_addr[14]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_addr[15]$_DFF_P_``
   * - func, FF, hold
     - 8.7
     - ``u_return.g_entry[1].data[356]$_DFF_P_``
     - ``u_return.g_entry[7].data[356]$_DFF_P_``
   * - func, FF, hold
     - 8.8
     - ``g_channel[3].u_req_port.mem_addr[17]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[18]$_DFF_P_``
   * - func, FF, hold
     - 8.9
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - shift, SS, setup
     - 175.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[0]$_DFF_P_``
   * - shift, SS, setup
     - 180.8
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, SS, setup
     - 195.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, SS, setup
     - 197.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, SS, setup
     - 200.4
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[17]$_DFF_P_``
   * - shift, SS, hold
     - 20.7
     - ``g_channel[3].u_req_port.mem_addr[3]$_DFF_P_``
     - ``u_window.g_entry[25].channel[0]$_DFF_P_``
   * - shift, SS, hold
     - 22.6
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - shift, SS, hold
     - 22.8
     - ``g_channel[0].u_req_port.mem_addr[12]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[12]$_DFF_P_``
   * - shift, SS, hold
     - 23.0
     - ``u_window.candidate[133]$_DFF_P_``
     - ``u_window.g_entry[14].channel[3]$_DFF_P_``
   * - shift, SS, hold
     - 23.2
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - shift, FF, setup
     - 558.6
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, FF, setup
     - 559.1
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[0]$_DFF_P_``
   * - shift, FF, setup
     - 563.9
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, FF, setup
     - 564.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, FF, setup
     - 568.1
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[28]$_DFF_P_``
   * - shift, FF, hold
     - 8.0
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - shift, FF, hold
     - 8.7
     - ``g_channel[3].u_req_port.mem_addr[14]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_addr[15]$_DFF_P_``
   * - shift, FF, hold
     - 8.7
     - ``u_return.g_entry[1].data[356]$_DFF_P_``
     - ``u_return.g_entry[7].data[356]$_DFF_P_``
   * - shift, FF, hold
     - 8.8
     - ``g_channel[3].u_req_port.mem_addr[17]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[18]$_DFF_P_``
   * - shift, FF, hold
     - 8.9
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``

Worst paths, B0
---------------

The same for B0:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - 43.0
     - ``u_regs.increment[17]$_DFF_P_``
     - ``u_regs.g_counter[4].count[31]$_SDFF_PP0_``
   * - func, SS, setup
     - 51.8
     - ``rst_n``
     - ``u_regs.latency[6]$_SDFFE_PP1P_``
   * - func, SS, setup
     - 52.0
     - ``rst_n``
     - ``u_slots.present[46]$_SDFF_PP0_``
   * - func, SS, setup
     - 54.4
     - ``rst_n``
     - ``u_slots.present[322]$_SDFF_PP0_``
   * - func, SS, setup
     - 54.5
     - ``u_regs.t_refi[3]$_SDFFE_PP0P_``
     - ``g_channel[0].u_bank_timers.start_in_gap$_DFF_P_``
   * - func, SS, hold
     - 15.7
     - ``g_channel[3].u_req_port.mem_addr[3]$_DFF_P_``
     - ``u_window.g_entry[25].channel[0]$_DFF_P_``
   * - func, SS, hold
     - 17.6
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - func, SS, hold
     - 17.8
     - ``g_channel[0].u_req_port.mem_addr[12]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[12]$_DFF_P_``
   * - func, SS, hold
     - 18.0
     - ``u_window.candidate[133]$_DFF_P_``
     - ``u_window.g_entry[14].channel[3]$_DFF_P_``
   * - func, SS, hold
     - 18.2
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - func, FF, setup
     - 221.7
     - ``rst_n``
     - ``u_window.free_entry[19]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.7
     - ``rst_n``
     - ``u_window.free_entry[21]$_SDFF_PP0_``
   * - func, FF, setup
     - 223.3
     - ``rst_n``
     - ``u_window.free_entry[20]$_SDFF_PP0_``
   * - func, FF, setup
     - 223.4
     - ``rst_n``
     - ``u_window.free_entry[18]$_SDFF_PP0_``
   * - func, FF, setup
     - 223.6
     - ``rst_n``
     - ``u_window.free_entry[22]$_SDFF_PP0_``
   * - func, FF, hold
     - 3.0
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - func, FF, hold
     - 3.7
     - ``g_channel[3].u_req_port.mem_addr[14]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_addr[15]$_DFF_P_``
   * - func, FF, hold
     - 3.7
     - ``u_return.g_entry[1].data[356]$_DFF_P_``
     - ``u_return.g_entry[7].data[356]$_DFF_P_``
   * - func, FF, hold
     - 3.8
     - ``g_channel[3].u_req_port.mem_addr[17]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[18]$_DFF_P_``
   * - func, FF, hold
     - 3.9
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - shift, SS, setup
     - 175.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[0]$_DFF_P_``
   * - shift, SS, setup
     - 180.8
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, SS, setup
     - 195.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, SS, setup
     - 197.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, SS, setup
     - 200.4
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[17]$_DFF_P_``
   * - shift, SS, hold
     - 15.7
     - ``g_channel[3].u_req_port.mem_addr[3]$_DFF_P_``
     - ``u_window.g_entry[25].channel[0]$_DFF_P_``
   * - shift, SS, hold
     - 17.6
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - shift, SS, hold
     - 17.8
     - ``g_channel[0].u_req_port.mem_addr[12]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[12]$_DFF_P_``
   * - shift, SS, hold
     - 18.0
     - ``u_window.candidate[133]$_DFF_P_``
     - ``u_window.g_entry[14].channel[3]$_DFF_P_``
   * - shift, SS, hold
     - 18.2
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - shift, FF, setup
     - 558.6
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, FF, setup
     - 559.1
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[0]$_DFF_P_``
   * - shift, FF, setup
     - 563.9
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, FF, setup
     - 564.5
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, FF, setup
     - 568.1
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[28]$_DFF_P_``
   * - shift, FF, hold
     - 3.0
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - shift, FF, hold
     - 3.7
     - ``g_channel[3].u_req_port.mem_addr[14]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_addr[15]$_DFF_P_``
   * - shift, FF, hold
     - 3.7
     - ``u_return.g_entry[1].data[356]$_DFF_P_``
     - ``u_return.g_entry[7].data[356]$_DFF_P_``
   * - shift, FF, hold
     - 3.8
     - ``g_channel[3].u_req_port.mem_addr[17]$_DFF_P_``
     - ``g_channel[1].u_req_port.mem_addr[18]$_DFF_P_``
   * - shift, FF, hold
     - 3.9
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``

Release run
-----------

``make release`` was added in commit 2a6d9a4, which changes only ``ci.mk``
and a run record. In the same clone, moved to that commit, ``make release``
ran on 2026-12-20 from 18:52. Make found every stage of A0 and B0 up to date
and rebuilt nothing, so the command judged the same layouts under its release
bars, where any open item fails. Both passed again, with the same figures and
``"release": true`` in each report::

    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks ran again after it, with the same lines as above, and the run
ended at 21:08 after 2 h 10 min::

    PASS scan shift: 16 chains, 20710 flops
    RESET X PASS: 406 core and 40 register samples
    check_targets: PASS
    check_b0: PASS

What was not run
----------------

The sign-off command's DRC reads 143 of the die's 713 windows, as it does by
default, and no other draw (--seed) was run. Paths through the SRAMs rest
on their typical-only timing views, and power and IR drop on the
specification's macro figures, so those figures are estimates. Note that the
sign-off power and IR drop take each macro at its Liberty power plus the
specification's figure, as said under Figures.
