signoff-1.0.1: make signoff of release 1.0.1 from a clean clone
===============================================================

This run signs off release 1.0.1: A0 is run c5's layout, unchanged, and B0 is
c5's B0 with the reset ECO that lets ``rst_n`` open the bank timers' clock
gates, each gate taking the ``rst_n`` net with the earliest arrival near it
(``runs/four_state.rst``). Simulation and the sign-off command's RTL checks
read the patched RTL (``build/rtl_eco``, from ``eco/four_state.patch``).
A fresh clone of commit c8f3865 began with an empty build folder on
2026-12-21, at 8 threads, and its ``make signoff`` ran from 06:38 to 09:00
UTC (2 h 21 min): synthesis and the A0 flow to GDS in 6 minutes, B0 in 7.5,
the whole sign-off command on ``signoff/pfb.toml`` in 49 minutes and on
``signoff/pfb_b0.toml`` in 53.5, and the project's own checks in 25.5. A0's
DEF is byte for byte that of the c5 sign-off, and B0's that of the whole
sign-off with ``--record`` that wrote B0's rows of ``runs/signoff.csv``
before the run. The four reset nets were the same in both builds.

Both revisions pass: SIGNOFF PASS for ``pfb`` (29 checks passed, 5 not
applicable) and for ``pfb_b0`` (30 passed, 4 not applicable), and every own
check passed. The record check compared each run's figures with
``runs/signoff.csv`` and passed in both. A0's figures are c5's. B0's
recorded figures are c5's too (setup +43.0 ps at SS, hold +3.0 ps at FF);
setup at TT and FF is +163.1 and +219.0 ps (c5's B0: +167.0 and +221.7 ps),
since the four reset nets that the ECO takes carry one more load each, and B0
has 9 added, 6 resized and 4 removed instances (c5's B0: 5 and 6). The frozen
check passed with its 624 excepted counter registers. The power table
regenerated from this run is byte for byte the committed ``runs/power.rst``.

A0
--

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  macros       11 of 11 items passed, 307 s
    PASS  crossings    5 of 5 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  rtl          6 of 6 items passed, 668 s
    PASS  parasitics   3 of 3 items passed, 741 s
    PASS  electrical   13 of 13 items passed, 741 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  corners      11 of 11 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 781 s
    PASS  lvs          7 of 7 items passed, 891 s
    PASS  power        4 of 4 items passed, 1429 s
    PASS  routing      6 of 6 items passed, 1571 s
    PASS  ir           2 of 2 items passed, 1740 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  exceptions   3 of 3 items passed, 2936 s
    PASS  clocks       16 of 16 items passed, 2938 s
    PASS  constrained  19 of 19 items passed, 2938 s
    PASS  sdc          23 of 23 items passed, 2939 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B0
--

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  macros       11 of 11 items passed, 451 s
    PASS  crossings    5 of 5 items passed, 514 s
    PASS  equiv        6 of 6 items passed, 515 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 618 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  corners      11 of 11 items passed, 643 s
    PASS  frozen       7 of 7 items passed, 804 s
    PASS  rtl          6 of 6 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  lvs          7 of 7 items passed, 999 s
    PASS  routing      6 of 6 items passed, 1524 s
    PASS  power        4 of 4 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  ir           2 of 2 items passed, 2101 s
    PASS  exceptions   3 of 3 items passed, 3198 s
    PASS  constrained  19 of 19 items passed, 3198 s
    PASS  clocks       16 of 16 items passed, 3199 s
    PASS  sdc          23 of 23 items passed, 3201 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's worst paths at SS in the functional mode, from the run's timing reports
(``scripts/worst_paths.py``). The worst setup path is A0's own; the next four
run from ``rst_n`` into the slot table, whose reset nets the ECO loads. The
four timer gates' reset paths have +91.9 to +142.9 ps.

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
     - 44.6
     - ``rst_n``
     - ``u_slots.present[149]$_SDFF_PP0_``
   * - func, SS, setup
     - 45.6
     - ``rst_n``
     - ``u_slots.present[148]$_SDFF_PP0_``
   * - func, SS, setup
     - 48.7
     - ``rst_n``
     - ``u_slots.present[299]$_SDFF_PP0_``
   * - func, SS, setup
     - 49.0
     - ``rst_n``
     - ``u_slots.present[46]$_SDFF_PP0_``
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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup func SS / TT / FF (ps)
     - +43.0 / +166.5 / +220.9
     - +43.0 / +163.1 / +219.0
   * - hold func SS / TT / FF (ps)
     - +20.7 / +13.5 / +8.0
     - +15.7 / +8.5 / +3.0
   * - setup shift SS / TT / FF (ps)
     - +175.5 / +425.2 / +558.6
     - +175.5 / +425.2 / +558.6
   * - static IR drop VDD / VSS (macros at Liberty plus the specification's figures)
     - 1.38% / 1.46%
     - 1.38% / 1.46%
   * - sign-off power figure (counts each macro twice)
     - 149.4 mW
     - 149.4 mW
   * - block power, macros at the specification's figures (``runs/power.rst``)
     - 93.5 mW
     - 93.5 mW
   * - instances touched against A0
     -
     - 19 of 110,535 (9 added, 6 resized, 4 removed)

Own checks
----------

The clock target lines are left out here; they match c5's (skew 35.0 ps at
SS and 28.7 ps at FF, macro lead 92.5 and 58.2 ps).

::

    PASS scan shift: 16 chains, 20710 flops
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (RTL, 16 files, 7154 edges)
    FOUR STATE FAIL, as expected on this design: 186 unknown samples on 2 outputs (RTL, 16 files)
    FOUR STATE FAIL, as expected on this design: 17833 unknown samples on 5 outputs (netlist build/pfb/results/asap7/pfb/base/6_final.v)
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (netlist build/pfb_b0/results/asap7/pfb/base/6_final.v, 7154 edges)
    equiv: PASS, build/pfb/results/asap7/pfb/base/6_final.v equals the RTL
    PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
    PASS  utilization            65.7% (cells, taps and macros over the core; target 66% within 2 points)
    PASS  slvt_share             11545 of 110517 cells SLVT, 10.4% (limit 28%); LVT 10029, RVT 88943
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16317.8 um2, 3.02% of the cell area (limit 7%)
    PASS  slow  clk_skew               35.0 ps across the flops (limit 60)
    PASS  slow  clk_macro_tap          18 macros at 291.5 to 315.1 ps, 92.5 ps before the mean flop (60 to 100)
    PASS  fast  clk_skew               28.7 ps across the flops (limit 60)
    PASS  fast  clk_macro_tap          18 macros at 173.3 to 191.6 ps, 58.2 ps before the mean flop (40 to 75)
    PASS  b0_touch               8 nets above 90 ps at SS and 0 endpoints under 10 ps of hold slack at FF (func and shift): at least 8 instances against 3316, 3% of 110535
    check_targets: PASS
    PASS  b0_touched             19 of 110535 A0 instances added, resized, moved or removed, 0.02% (limit 3%, aim 2%)
    PASS  slvt_share             11551 of 110522 cells SLVT, 10.5% (limit 28%); LVT 10029, RVT 88942
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16318.5 um2, 3.02% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 42.9 ps over func, shift (build/pfb_b0/eco/final.txt)
    check_b0: PASS

``b0_setup`` reads the ECO's own final report (+42.9 ps), where sign-off
found +43.0 ps. The B0 dry run on A0 is unchanged from c5 (8 nets over 90 ps
at SS, no hold endpoint under 10 ps).

What was not run
----------------

``make release`` was not run for 1.0.1. The equivalence checker was not run
on B0's netlist in this run; it gives no answer there (``runs/four_state.rst``).
``make views`` ran in the same clone after the sign-off.
