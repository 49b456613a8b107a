signoff-c3: whole sign-off run on run c3
========================================

Run c3 is the flow with the wide M8 and M9 grid, the LVT clock tree built on
M5's wire resistance and the SRAM clock chains of run c1. The whole sign-off
command (``signoff run signoff/pfb.toml --record -j 4``) was started on it on
2026-12-20 and stopped after 60 minutes, after its routing check, by a command
that was meant for another run. It wrote no verdict, no report and no record,
and the drc, ir (VSS), gatesim, mutants, goals and record checks did not
finish. What it had judged by then::

    PASS  lock, size, placement, structure, design, grid, crossings, macros,
          lvs, equiv, coverage, parasitics, slack (36 of 36), corners, bench,
          rtl, power, routing
    FAIL  electrical   9 of 13 items passed, 1652 s
            fail slew/func/SS: 1 pins over; worst sram_clock_delay50079/A 0.1271 ns (at most 0.12)
            fail slew/func/TT: 1 pins over; worst sram_clock_delay50079/A 0.1213 ns (at most 0.12)
            fail slew/shift/SS: 1 pins over; worst sram_clock_delay50079/A 0.1271 ns (at most 0.12)
            fail slew/shift/TT: 1 pins over; worst sram_clock_delay50079/A 0.1213 ns (at most 0.12)

The drop analysis of VDD had finished: 7.24 mV, 1.03%, against 4.57% in run
d80-4 (``ir/VDD.log``).

Cause and fix
-------------

``sram_clock_delay50079`` was the first delay buffer of one SRAM clock chain,
and it sat on the tree's root net ``clknet_0_clk``. The chain script inserted
each delay buffer ahead of the chain's head, so the first one hung on the tap
net itself, placed part of the way to the SRAM. For the one SRAM whose chain
started at the root, that stretched the root net from the south-east corner
into the array. The chains now keep their head buffer beside the tap and put
the delay buffers after it (commit "SRAM clock chains keep their head buffer
beside the tap and put the delay buffers after it"), which is run c4.

Worst paths
-----------

From the run's timing reports (``scripts/worst_paths.py``), five a mode,
corner and check:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - 28.0
     - ``u_regs.increment[36]$_SDFF_PP0_``
     - ``u_regs.g_counter[9].count[31]$_SDFF_PP0_``
   * - func, SS, setup
     - 29.9
     - ``u_regs.t_rfc[3]$_SDFFE_PP0P_``
     - ``g_channel[3].u_bank_timers.start_before_resume$_DFF_P_``
   * - func, SS, setup
     - 33.3
     - ``u_regs.t_rfc[3]$_SDFFE_PP0P_``
     - ``g_channel[3].u_bank_timers.start_in_gap$_DFF_P_``
   * - func, SS, setup
     - 33.7
     - ``u_regs.increment[8]$_SDFF_PP0_``
     - ``u_regs.g_counter[2].count[31]$_SDFF_PP0_``
   * - func, SS, setup
     - 38.9
     - ``rst_n``
     - ``u_exit.cell_data[424]$_SDFF_PP0_``
   * - func, SS, hold
     - 19.6
     - ``u_window.candidate[239]$_DFF_P_``
     - ``u_window.candidate[308]$_DFF_P_``
   * - func, SS, hold
     - 20.8
     - ``u_window.candidate[77]$_DFF_P_``
     - ``u_window.candidate[154]$_DFF_P_``
   * - func, SS, hold
     - 21.9
     - ``u_window.candidate[213]$_DFF_P_``
     - ``u_window.g_entry[15].channel[2]$_DFF_P_``
   * - func, SS, hold
     - 22.3
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - func, SS, hold
     - 23.0
     - ``reg_addr[7]``
     - ``u_reg_cdc.access_addr[7]$_DFF_P_``
   * - func, FF, setup
     - 243.2
     - ``rst_n``
     - ``u_exit.cell_data[230]$_SDFF_PP0_``
   * - func, FF, setup
     - 244.7
     - ``rst_n``
     - ``u_exit.cell_data[244]$_SDFF_PP0_``
   * - func, FF, setup
     - 246.3
     - ``rst_n``
     - ``u_exit.cell_data[145]$_SDFF_PP0_``
   * - func, FF, setup
     - 247.6
     - ``rst_n``
     - ``u_exit.cell_data[227]$_SDFF_PP0_``
   * - func, FF, setup
     - 247.8
     - ``rst_n``
     - ``u_exit.cell_data[113]$_SDFF_PP0_``
   * - func, FF, hold
     - 7.9
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - func, FF, hold
     - 7.9
     - ``u_window.g_entry[0].channel[1]$_DFF_P_``
     - ``u_window.expired[2]$_SDFF_PP0_``
   * - func, FF, hold
     - 8.1
     - ``g_channel[2].u_req_port.mem_addr[20]$_DFF_P_``
     - ``u_window.g_entry[26].addr[13]$_DFF_P_``
   * - func, FF, hold
     - 8.4
     - ``u_window.g_entry[0].channel[0]$_DFF_P_``
     - ``u_window.expired[1]$_SDFF_PP0_``
   * - func, FF, hold
     - 8.6
     - ``u_window.candidate[77]$_DFF_P_``
     - ``u_window.candidate[154]$_DFF_P_``
   * - shift, SS, setup
     - 175.8
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, SS, setup
     - 199.7
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, SS, setup
     - 200.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[4]$_DFF_P_``
   * - shift, SS, setup
     - 201.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[5]$_DFF_P_``
   * - shift, SS, setup
     - 207.3
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, SS, hold
     - 19.6
     - ``u_window.candidate[239]$_DFF_P_``
     - ``u_window.candidate[308]$_DFF_P_``
   * - shift, SS, hold
     - 20.8
     - ``u_window.candidate[77]$_DFF_P_``
     - ``u_window.candidate[154]$_DFF_P_``
   * - shift, SS, hold
     - 21.9
     - ``u_window.candidate[213]$_DFF_P_``
     - ``u_window.g_entry[15].channel[2]$_DFF_P_``
   * - shift, SS, hold
     - 22.3
     - ``reg_addr[0]``
     - ``u_reg_cdc.access_addr[0]$_DFF_P_``
   * - shift, SS, hold
     - 23.0
     - ``reg_addr[7]``
     - ``u_reg_cdc.access_addr[7]$_DFF_P_``
   * - shift, FF, setup
     - 556.0
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[2]$_DFF_P_``
   * - shift, FF, setup
     - 566.0
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[22]$_DFF_P_``
   * - shift, FF, setup
     - 568.1
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[30]$_DFF_P_``
   * - shift, FF, setup
     - 568.8
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[4]$_DFF_P_``
   * - shift, FF, setup
     - 570.2
     - ``u_reg_cdc.access_addr[5]$_DFF_P_``
     - ``u_reg_cdc.core_read_data[5]$_DFF_P_``
   * - shift, FF, hold
     - 7.9
     - ``scan_in[15]``
     - ``u_reg_cdc.reg_rdata[7]$_SDFFE_PP0P_``
   * - shift, FF, hold
     - 7.9
     - ``u_window.g_entry[0].channel[1]$_DFF_P_``
     - ``u_window.expired[2]$_SDFF_PP0_``
   * - shift, FF, hold
     - 8.1
     - ``g_channel[2].u_req_port.mem_addr[20]$_DFF_P_``
     - ``u_window.g_entry[26].addr[13]$_DFF_P_``
   * - shift, FF, hold
     - 8.4
     - ``u_window.g_entry[0].channel[0]$_DFF_P_``
     - ``u_window.expired[1]$_SDFF_PP0_``
   * - shift, FF, hold
     - 8.6
     - ``u_window.candidate[77]$_DFF_P_``
     - ``u_window.candidate[154]$_DFF_P_``
