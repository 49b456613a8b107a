signoff-c4: the closing sign-off runs of A0 and B0
==================================================

Run c4 is the closing A0 layout: the d80-4 design with the wide M8 and M9
grid, the LVT clock tree built on M5's wire resistance, and SRAM clock chains
whose head stays beside its tap. It was built with ``make`` from commit
"SRAM clock chains keep their head buffer beside the tap and put the delay
buffers after it", in a copy of the checkout with an empty build folder, and
``make b0`` then ran the B0 ECO on it. The whole sign-off command ran on each,
side by side, on 2026-12-20: ``signoff run signoff/pfb.toml --record -j 4``
and ``signoff run signoff/pfb_b0.toml --record -j 3``. These were not ``make
signoff`` from a fresh clone: the build was made by ``make`` and ``make b0``
from the same committed scripts, and the own checks ran separately (below).

A0
--

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 123 s
    PASS  size         2 of 2 items passed, 124 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 219 s
    PASS  crossings    5 of 5 items passed, 457 s
    PASS  lvs          7 of 7 items passed, 854 s
    PASS  equiv        6 of 6 items passed, 1136 s
    PASS  macros       11 of 11 items passed, 1367 s
    PASS  parasitics   3 of 3 items passed, 1668 s
    PASS  electrical   13 of 13 items passed, 1668 s
    PASS  slack        36 of 36 items passed, 1675 s
    PASS  corners      11 of 11 items passed, 1675 s
    PASS  coverage     3 of 3 items passed, 1709 s
    PASS  rtl          6 of 6 items passed, 2174 s
    PASS  bench        16 of 16 items passed, 2584 s
    PASS  power        4 of 4 items passed, 2628 s
    PASS  ir           2 of 2 items passed, 3228 s
    PASS  routing      6 of 6 items passed, 3674 s
    PASS  gatesim      24 of 24 items passed, 4385 s
    PASS  exceptions   3 of 3 items passed, 4508 s
    PASS  constrained  19 of 19 items passed, 4509 s
    PASS  clocks       16 of 16 items passed, 4510 s
    PASS  sdc          23 of 23 items passed, 4511 s
    FAIL  drc          3 of 4 items passed, 5915 s
            fail rule/M9.W.5: 53 of 'Max. width of M9 : 2000nm' at (84.16, 110.16) in pfb, (89.56, 110.16) in pfb, (94.96, 110.16) in pfb and 50 more; stock blocks have none
    PASS  mutants      2 of 2 items passed, 5984 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_fetch=2.219 bench_peak_cells_per_cycle=1 bench_cycles=20494 bench_spread_cycles_per_fetch=1.686 synth_cells=75011 die_area_um2=67577 core_area_um2=65318 cell_area_um2=16318 wire_length_um=1.0905e+06 power_mw=149.38 period_ns=0.909 setup_slack_ns=0.043009 hold_slack_ns=0.008015 timed_endpoints=93324 exceptions=10 excepted_endpoints=556 max_delays_ns=0.909
    SIGNOFF FAIL pfb (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

B0
--

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 104 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  frozen       6 of 6 items passed, 534 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  crossings    5 of 5 items passed, 759 s
    PASS  lvs          7 of 7 items passed, 785 s
    PASS  rtl          6 of 6 items passed, 1982 s
    PASS  macros       11 of 11 items passed, 2148 s
    PASS  coverage     3 of 3 items passed, 2473 s
    PASS  electrical   13 of 13 items passed, 2626 s
    PASS  parasitics   3 of 3 items passed, 2631 s
    PASS  slack        36 of 36 items passed, 2639 s
    PASS  corners      11 of 11 items passed, 2640 s
    PASS  bench        16 of 16 items passed, 2961 s
    PASS  power        4 of 4 items passed, 2967 s
    PASS  routing      6 of 6 items passed, 3379 s
    PASS  ir           2 of 2 items passed, 3784 s
    PASS  gatesim      24 of 24 items passed, 4931 s
    FAIL  drc          3 of 4 items passed, 7974 s
            fail rule/M9.W.5: 53 of 'Max. width of M9 : 2000nm' at (84.16, 110.16) in pfb, (89.56, 110.16) in pfb, (94.96, 110.16) in pfb and 50 more; stock blocks have none
    PASS  exceptions   3 of 3 items passed, 8150 s
    PASS  constrained  19 of 19 items passed, 8151 s
    PASS  clocks       16 of 16 items passed, 8151 s
    PASS  sdc          23 of 23 items passed, 8154 s
    PASS  mutants      2 of 2 items passed, 8208 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_fetch=2.219 bench_peak_cells_per_cycle=1 bench_cycles=20494 bench_spread_cycles_per_fetch=1.686 synth_cells=75011 die_area_um2=67577 core_area_um2=65318 cell_area_um2=16318 wire_length_um=1.0902e+06 power_mw=149.38 period_ns=0.909 setup_slack_ns=0.043009 hold_slack_ns=0.003015 timed_endpoints=93324 exceptions=10 excepted_endpoints=556 max_delays_ns=0.909
    SIGNOFF FAIL pfb_b0 (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - d80-4 (first whole run)
     - c4 A0
     - c4 B0
   * - Setup, func SS (ps)
     - +19.0
     - +43.0
     - +43.0
   * - Hold, FF (ps)
     - +5.5 (5 ps uncertainty)
     - +8.0 (5 ps)
     - +3.0 (10 ps)
   * - Static drop VDD / VSS
     - 4.57% / 4.28%
     - 1.04% / 1.04%
     - 1.04% / 1.04%
   * - Sign-off power figure (mW, TT, workload; counts each macro twice,
       see ``runs/power.rst``)
     - 149.5
     - 149.4
     - 149.4
   * - Standard cells, routed
     - 112,010
     - 110,517
     - 110,522
   * - SLVT share
     - 6.3%
     - 10.4%
     - 10.5%
   * - Hold buffers, share of cell area
     - 4.17%
     - 3.02%
     - 3.02%
   * - ``clk`` skew SS / FF (ps)
     - 51.2 / 32.8
     - 34.9 / 28.5
     - frozen
   * - Insertion at SS (ps)
     - 472.5 to 523.7
     - 382.6 to 417.5
     - frozen
   * - Macro lead SS / FF (ps)
     - 83.9 / 43.5
     - 92.5 / 58.1
     - frozen
   * - Instances touched by B0
     -
     -
     - 11 of 110,535 (5 added, 6 resized)

The skew, insertion and lead figures are from ``scripts/check_targets.py`` with
the wires read back from SPEF (see the clock record); d80-4's are from its
rebuild, measured the same way. The power row is the sign-off figure, which
counts each macro twice, at its Liberty power and again at the specification's
figure. With the macros at the specification's figures alone, c5 (c4's cells
unchanged) draws 93.5 mW (run record Power by cell group).

Worst paths, A0
---------------

From the run's timing reports (``scripts/worst_paths.py``), five a mode,
corner and check, with A0's 5 ps hold uncertainty:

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
     - 50.3
     - ``rst_n``
     - ``u_regs.latency[6]$_SDFFE_PP1P_``
   * - func, SS, setup
     - 50.5
     - ``rst_n``
     - ``u_slots.present[46]$_SDFF_PP0_``
   * - func, SS, setup
     - 52.6
     - ``rst_n``
     - ``u_slots.present[322]$_SDFF_PP0_``
   * - func, SS, setup
     - 53.0
     - ``rst_n``
     - ``u_return.arrival_valid$_SDFF_PP0_``
   * - func, SS, hold
     - 20.6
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
     - 23.1
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - func, FF, setup
     - 221.0
     - ``rst_n``
     - ``u_window.free_entry[19]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.0
     - ``rst_n``
     - ``u_window.free_entry[21]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.5
     - ``rst_n``
     - ``u_window.free_entry[20]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.7
     - ``rst_n``
     - ``u_window.free_entry[18]$_SDFF_PP0_``
   * - func, FF, setup
     - 222.9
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
     - 200.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[17]$_DFF_P_``
   * - shift, SS, hold
     - 20.6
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
     - 23.1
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
     - 568.0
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

The same, with B0's 10 ps hold uncertainty:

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
     - 54.5
     - ``u_regs.t_refi[3]$_SDFFE_PP0P_``
     - ``g_channel[0].u_bank_timers.start_in_gap$_DFF_P_``
   * - func, SS, setup
     - 55.0
     - ``rst_n``
     - ``u_regs.latency[6]$_SDFFE_PP1P_``
   * - func, SS, setup
     - 55.1
     - ``u_regs.increment[17]$_DFF_P_``
     - ``u_regs.g_counter[4].count[30]$_SDFF_PP0_``
   * - func, SS, setup
     - 55.3
     - ``rst_n``
     - ``u_slots.present[46]$_SDFF_PP0_``
   * - func, SS, hold
     - 15.6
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
     - 18.1
     - ``g_channel[3].u_req_port.mem_tag[4]$_DFF_P_``
     - ``g_channel[2].u_req_port.mem_tag[6]$_DFF_P_``
   * - func, FF, setup
     - 222.5
     - ``rst_n``
     - ``u_window.free_entry[19]$_SDFF_PP0_``
   * - func, FF, setup
     - 223.5
     - ``rst_n``
     - ``u_window.free_entry[21]$_SDFF_PP0_``
   * - func, FF, setup
     - 224.0
     - ``rst_n``
     - ``u_window.free_entry[20]$_SDFF_PP0_``
   * - func, FF, setup
     - 224.2
     - ``rst_n``
     - ``u_window.free_entry[18]$_SDFF_PP0_``
   * - func, FF, setup
     - 224.4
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
     - 200.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[17]$_DFF_P_``
   * - shift, SS, hold
     - 15.6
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
     - 18.1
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
     - 568.0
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

Run c5
------

DRC refused the 4.4 um M9 straps in both runs (M9.W.5, 53 markers in the 143
windows that the deck drew). The rule deck limits M9 to 2 um, which the
technology LEF does not say. Run c5 is c4 with M9 straps of 2 um and 1 um gaps,
built by ``make`` from commit "M9 straps at the rule deck's 2 um maximum
width". Its COMPONENTS and NETS sections are byte for byte those of c4, so
every timing, electrical, power, simulation and equivalence figure above holds
for it. The checks that the power grid touches were run on c5 with
``--only``::

    PASS  grid         7 of 7 items passed, 126 s
    PASS  macros       11 of 11 items passed, 143 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  routing      6 of 6 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 2131 s
    PASS  drc          3 of 3 items passed, 3753 s
    figures: wire_length_um=1.0905e+06
    SIGNOFF PARTIAL pfb (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, antenna, power, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``make b0`` on c5 touched the same 11 instances, and ``make check-b0`` passed.
On the B0 layout of c5, grid, macros, frozen, lvs and routing passed
(``--only``); its DRC was stopped before the end to give the A0 DRC the
machine, and the B0 grid is the A0 grid.

Own checks
----------

On c4: ``make scan-shift`` (16 chains, 20,710 flip-flops) and ``make reset-x``
(406 core and 40 register samples) passed, ``scripts/check_targets.py`` passed
every target (outline, Vt, hold buffers, clock targets at SS and FF, B0 dry
run: 8 nets, no hold endpoint), and ``make check-b0`` passed on c4 and c5.
``make views`` built both revisions' views on c4 and its B0.
