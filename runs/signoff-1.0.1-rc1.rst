signoff-1.0.1-rc1: the first make signoff of release 1.0.1, superseded
======================================================================

This was the first clean-clone run of release 1.0.1, at commit 3f2d4fa. It
passed, but B0's reset ECO had taken the nearest ``rst_n`` net for each timer
gate, which cut B0's worst setup slack at SS from +43.0 to +9.5 ps. The ECO
now picks each net by its timing, and release 1.0.1 is the later run of
``signoff-1.0.1`` (``runs/four_state.rst`` has the change). The record below
is kept as it was written.

In this run A0 is run c5's layout, unchanged, and B0 is
c5's B0 with the reset ECO that lets ``rst_n`` open the bank timers' clock
gates. Simulation and the sign-off command's RTL checks read the patched RTL
(``build/rtl_eco``, from ``eco/four_state.patch``). The clone of commit
2873188 began with an empty build folder on 2026-12-21, at 8 threads, and
``make final b0`` rebuilt synthesis, the A0 flow to GDS and B0 in 19 minutes.
A0's DEF is byte for byte that of the c5 sign-off, and B0's that of the whole
sign-off of the ECO's layout that came before it. The clone was then brought
to commit 3f2d4fa, which changed only B0's rows of ``runs/signoff.csv``, and
``make signoff`` found every stage up to date. It ran the whole sign-off
command on ``signoff/pfb.toml`` and ``signoff/pfb_b0.toml``, one after the
other, and then the project's own checks, in 2 h 35 min: the A0 sign-off
64 minutes, the B0 sign-off 60 and the own checks 31.

Both revisions pass: SIGNOFF PASS for ``pfb`` (29 checks passed, 5 not
applicable) and for ``pfb_b0`` (30 passed, 4 not applicable), and every own
check passed. The record check compared each run's figures with
``runs/signoff.csv`` and passed in both. A0's figures are c5's. B0's differ
from c5's only where its reset ECO reaches: setup at SS in the functional mode
(+9.5 ps, was +43.0 ps), setup at TT (+146.1 ps, was +167.0 ps) and FF
(+218.6 ps, was +221.7 ps), 9 added, 6 resized and 4 removed instances (was
5 and 6), and the power figure by 0.005 mW. The frozen check passed with its
624 excepted counter registers.

A0
--

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 111 s
    PASS  size         2 of 2 items passed, 130 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  macros       11 of 11 items passed, 363 s
    PASS  crossings    5 of 5 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 770 s
    PASS  parasitics   3 of 3 items passed, 923 s
    PASS  electrical   13 of 13 items passed, 923 s
    PASS  gatesim      24 of 24 items passed, 941 s
    PASS  slack        36 of 36 items passed, 946 s
    PASS  corners      11 of 11 items passed, 954 s
    PASS  lvs          7 of 7 items passed, 1039 s
    PASS  power        4 of 4 items passed, 1833 s
    PASS  routing      6 of 6 items passed, 1963 s
    PASS  drc          3 of 3 items passed, 2232 s
    PASS  ir           2 of 2 items passed, 2273 s
    PASS  exceptions   3 of 3 items passed, 3803 s
    PASS  constrained  19 of 19 items passed, 3804 s
    PASS  clocks       16 of 16 items passed, 3805 s
    PASS  sdc          23 of 23 items passed, 3806 s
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
    PASS  placement    4 of 4 items passed, 121 s
    PASS  size         2 of 2 items passed, 131 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  bench        16 of 16 items passed, 159 s
    PASS  structure    7 of 7 items passed, 176 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 355 s
    PASS  macros       11 of 11 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  equiv        6 of 6 items passed, 567 s
    PASS  crossings    5 of 5 items passed, 568 s
    PASS  parasitics   3 of 3 items passed, 722 s
    PASS  electrical   13 of 13 items passed, 736 s
    PASS  slack        36 of 36 items passed, 757 s
    PASS  corners      11 of 11 items passed, 768 s
    PASS  frozen       7 of 7 items passed, 895 s
    PASS  rtl          6 of 6 items passed, 964 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  lvs          7 of 7 items passed, 1140 s
    PASS  routing      6 of 6 items passed, 1665 s
    PASS  power        4 of 4 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 2198 s
    PASS  ir           2 of 2 items passed, 2272 s
    PASS  exceptions   3 of 3 items passed, 3593 s
    PASS  constrained  19 of 19 items passed, 3595 s
    PASS  clocks       16 of 16 items passed, 3595 s
    PASS  sdc          23 of 23 items passed, 3597 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's worst setup paths at SS in the functional mode, from the run's timing
reports (``scripts/worst_paths.py``). Two of the five are the reset ECO's new
paths from ``rst_n`` to a bank timer clock gate. Channel 2's is the worst,
since the ECO took the nearest ``rst_n`` net, which lies deep in the repaired
reset tree (``runs/four_state.rst``).

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - 9.5
     - ``rst_n``
     - ``g_channel[2].u_bank_timers.u_timer_gate.u_icg``
   * - func, SS, setup
     - 43.0
     - ``u_regs.increment[17]$_DFF_P_``
     - ``u_regs.g_counter[4].count[31]$_SDFF_PP0_``
   * - func, SS, setup
     - 43.3
     - ``rst_n``
     - ``g_channel[1].u_bank_timers.u_timer_gate.u_icg``
   * - func, SS, setup
     - 51.8
     - ``rst_n``
     - ``u_regs.latency[6]$_SDFFE_PP1P_``
   * - func, SS, setup
     - 52.0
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
     - +9.5 / +146.1 / +218.6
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

::

    PASS scan shift: 16 chains, 20710 flops
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (RTL, 16 files, 7154 edges)
    FOUR STATE FAIL, as expected on this design: 186 unknown samples on 2 outputs (released RTL)
    FOUR STATE FAIL, as expected on this design: 17833 unknown samples on 5 outputs (A0 netlist)
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (netlist build/pfb_b0/..., 7154 edges)
    equiv: PASS, build/pfb/results/asap7/pfb/base/6_final.v equals the RTL
    PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
    PASS  utilization            65.7% (cells, taps and macros over the core; target 66% within 2 points)
    PASS  slvt_share             11545 of 110517 cells SLVT, 10.4% (limit 28%); LVT 10029, RVT 88943
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16317.8 um2, 3.02% of the cell area (limit 7%)
    PASS  slow  clk_skew               35.0 ps across the flops (limit 60)
    PASS  slow  clk_macro_tap          18 macros at 291.5 to 315.1 ps, 92.5 ps before the mean flop (60 to 100)
    PASS  fast  clk_skew               28.7 ps across the flops (limit 60)
    PASS  fast  clk_macro_tap          18 macros at 173.3 to 191.6 ps, 58.2 ps before the mean flop (40 to 75)
    PASS  b0_touch               8 nets above 90 ps at SS and 0 endpoints under 10 ps of hold slack at FF (func and shift)
    check_targets: PASS
    PASS  b0_touched             19 of 110535 A0 instances added, resized, moved or removed, 0.02% (limit 3%, aim 2%)
    PASS  slvt_share             11551 of 110522 cells SLVT, 10.5% (limit 28%); LVT 10029, RVT 88942
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16318.5 um2, 3.02% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 8.1 ps over func, shift (build/pfb_b0/eco/final.txt)
    check_b0: PASS

The power table was written to ``build/signoff/power.rst`` and, with this
run's name, to ``runs/power.rst``. The B0 dry run on A0 is unchanged from c5
(8 nets over 90 ps at SS, no hold endpoint under 10 ps). ``b0_setup`` reads
the ECO's own final report (+8.1 ps), where sign-off found +9.5 ps.

What was not run
----------------

``make release`` was not run for 1.0.1, and the equivalence checker was not run on B0's
netlist in this run (it gives no answer, ``runs/four_state.rst``).
``make views`` ran in the same clone after the sign-off.
