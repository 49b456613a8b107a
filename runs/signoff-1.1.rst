signoff-1.1: make signoff of release 1.1 from a clean clone
=============================================================

This run makes release 1.1: A0 and B0 as in release 1.0.1, and C0, the
power-recovery revision, as run c0-8 (run record c0). A fresh clone of commit
a74c05a began with an empty build folder on 2026-12-21, at 8 threads, and its
``make signoff`` ran from 17:16 to 22:06 UTC (4 h 50 min): synthesis and the
A0 flow to GDS in 13 minutes, B0 in 11, C0 from its RTL to GDS in 16, the
whole sign-off command on ``signoff/pfb.toml`` in 76 minutes, on
``signoff/pfb_b0.toml`` in 60 and on ``signoff/pfb_c0.toml`` in 70, and the
project's own checks, with C0's, in 44 minutes. From 17:16 to 18:35 a C0 layout
trial (c0-10, run record c0) was built and its power run made beside it, so
the builds and A0's sign-off took longer than they would alone.

A0's DEF is byte for byte that of run c5 (SHA-256 ``330a2265...``), B0's that
of release 1.0.1's B0 as rebuilt in the C0 work, and C0's that of run c0-8,
whose whole sign-off wrote C0's rows of ``runs/signoff.csv``. The record check
of each run compared its figures with those rows and passed (19, 19 and 20
figures).

Results: SIGNOFF PASS for ``pfb`` (29 checks passed, 5 not applicable) and for
``pfb_b0`` (30 passed, 4 not applicable), and SIGNOFF OPEN for ``pfb_c0``:
28 checks passed, 5 not applicable, and the one open item is the goal
``cell_power_mw``, 27.624 mW against 26.83 mW, which is the row of
``signoff/pending``. Every own check passed. C0 is released with that goal
open: its power is 5.92 mW (17.7%) below B0's, but 0.79 mW over the goal.

A0
--

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 107 s
    PASS  size         2 of 2 items passed, 147 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  placement    4 of 4 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  structure    7 of 7 items passed, 210 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  macros       11 of 11 items passed, 496 s
    PASS  crossings    5 of 5 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  rtl          6 of 6 items passed, 1217 s
    PASS  gatesim      24 of 24 items passed, 1354 s
    PASS  electrical   13 of 13 items passed, 1436 s
    PASS  parasitics   3 of 3 items passed, 1452 s
    PASS  slack        36 of 36 items passed, 1471 s
    PASS  corners      11 of 11 items passed, 1478 s
    PASS  lvs          7 of 7 items passed, 1485 s
    PASS  power        4 of 4 items passed, 2512 s
    PASS  routing      6 of 6 items passed, 2758 s
    PASS  ir           2 of 2 items passed, 2864 s
    PASS  drc          3 of 3 items passed, 2937 s
    PASS  exceptions   3 of 3 items passed, 4561 s
    PASS  constrained  19 of 19 items passed, 4564 s
    PASS  clocks       16 of 16 items passed, 4564 s
    PASS  sdc          23 of 23 items passed, 4566 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

B0
--

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 126 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  design       14 of 14 items passed, 160 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  structure    7 of 7 items passed, 174 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  macros       11 of 11 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 551 s
    PASS  crossings    5 of 5 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 691 s
    PASS  electrical   13 of 13 items passed, 691 s
    PASS  slack        36 of 36 items passed, 732 s
    PASS  corners      11 of 11 items passed, 761 s
    PASS  frozen       7 of 7 items passed, 872 s
    PASS  rtl          6 of 6 items passed, 952 s
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  lvs          7 of 7 items passed, 1115 s
    PASS  power        4 of 4 items passed, 1722 s
    PASS  routing      6 of 6 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  exceptions   3 of 3 items passed, 3541 s
    PASS  clocks       16 of 16 items passed, 3543 s
    PASS  constrained  19 of 19 items passed, 3543 s
    PASS  sdc          23 of 23 items passed, 3546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

C0
--

::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 111 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  placement    4 of 4 items passed, 143 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  structure    7 of 7 items passed, 169 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  macros       11 of 11 items passed, 353 s
    PASS  crossings    5 of 5 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 577 s
    PASS  rtl          6 of 6 items passed, 657 s
    PASS  lvs          7 of 7 items passed, 1043 s
    PASS  electrical   13 of 13 items passed, 1066 s
    PASS  parasitics   3 of 3 items passed, 1071 s
    PASS  slack        36 of 36 items passed, 1081 s
    PASS  corners      11 of 11 items passed, 1083 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    PASS  power        4 of 4 items passed, 2068 s
    PASS  drc          3 of 3 items passed, 2315 s
    PASS  routing      6 of 6 items passed, 2376 s
    PASS  ir           2 of 2 items passed, 2390 s
    PASS  exceptions   3 of 3 items passed, 4160 s
    PASS  clocks       16 of 16 items passed, 4161 s
    PASS  constrained  19 of 19 items passed, 4161 s
    PASS  sdc          23 of 23 items passed, 4163 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_power_mw: 27.624 (at most 26.83) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN pfb_c0 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
   * - setup func SS / TT / FF (ps)
     - +43.0 / +166.5 / +220.9
     - +43.0 / +163.1 / +219.0
     - +17.2 / +137.3 / +196.2
   * - hold func SS / TT / FF (ps)
     - +20.7 / +13.5 / +8.0
     - +15.7 / +8.5 / +3.0
     - +19.2 / +10.7 / +5.0
   * - setup shift SS / TT / FF (ps)
     - +175.5 / +425.2 / +558.6
     - +175.5 / +425.2 / +558.6
     - +234.2 / +459.8 / +581.9
   * - static IR drop VDD / VSS (macros at Liberty plus the specification's figures)
     - 1.38% / 1.46%
     - 1.38% / 1.46%
     - 1.68% / 1.43%
   * - standard cells at TT on the workload (``runs/power.rst``)
     - 33.54 mW
     - 33.54 mW
     - 27.62 mW (goal 26.83 mW, open)
   * - sign-off power figure (counts each macro twice)
     - 149.4 mW
     - 149.4 mW
     - 143.5 mW
   * - block power, macros at the specification's figures
     - 93.5 mW
     - 93.5 mW
     - 87.6 mW
   * - synthesized cells
     - 75,011
     - 75,011
     - 80,364

The slack figures are the sign-off command's slack items, each the worse of
its register and port paths. The power table and the breakdown written by
this run have the same figures as the committed pages before it; only their
lines that name the run changed.

Own checks
----------

``make signoff`` runs, after the three sign-offs, scan shift, the four-state
checks, A0's equivalence, the target check, the B0 check, the power table and
breakdown, and then ``make check-c0``. Their result lines follow, without
the clock insertion notes, the tree and session lines, the ``reg_clk`` lines
and the B0 check's detail lines (all of those passed):

::

    PASS scan shift: 16 chains, 20710 flops
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (RTL, 16 files, 7154 edges)
    FOUR STATE FAIL, as expected on this design: 186 unknown samples on 2 outputs (0 of them in the core reset), in 7090 core and 643 register samples (RTL, 16 files)
    FOUR STATE FAIL, as expected on this design: 17833 unknown samples on 5 outputs (0 of them in the core reset), 14 traffic shortfalls, 0 other problems, in 7090 core and 643 register samples (netlist build/pfb/results/asap7/pfb/base/6_final.v)
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (netlist build/pfb_b0/results/asap7/pfb/base/6_final.v, 7154 edges)
    equiv: eqcheck ended after 35 s: equal
    equiv: PASS, build/pfb/results/asap7/pfb/base/6_final.v equals the RTL
    PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
    PASS  utilization            65.7% (cells, taps and macros over the core; target 66% within 2 points)
    PASS  slvt_share             11545 of 110517 cells SLVT, 10.4% (limit 28%); LVT 10029, RVT 88943
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16317.8 um2, 3.02% of the cell area (limit 7%)
    PASS  slow_clk_skew          35.0 ps across the flops (limit 60)
    PASS  slow_clk_macro_tap     18 macros at 291.5 to 315.1 ps, 92.5 ps before the mean flop (60 to 100)
    PASS  fast_clk_skew          28.7 ps across the flops (limit 60)
    PASS  fast_clk_macro_tap     18 macros at 173.3 to 191.6 ps, 58.2 ps before the mean flop (40 to 75)
    PASS  b0_touch               8 nets above 90 ps at SS and 0 endpoints under 10 ps of hold slack at FF (func and shift): at least 8 instances against 3316, 3% of 110535
    check_targets: PASS
    PASS  b0_touched             19 of 110535 A0 instances added, resized, moved or removed, 0.02% (limit 3%, aim 2%)
    PASS  slvt_share             11551 of 110522 cells SLVT, 10.5% (limit 28%); LVT 10029, RVT 88942
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16318.5 um2, 3.02% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 42.9 ps over func, shift (build/pfb_b0/eco/final.txt)
    check_b0: PASS
    PASS  die          (0, 0) (306.72, 220.32) um
    PASS  pin_names    1445 pins in both, 0 missing, 0 added
    PASS  pins         1445 pins compared: 0 moved or reshaped, 0 on another layer, 0 of another direction or use, 0 unplaced
    PASS  rows         3258 rows in the reference, 3258 in the layout, 0 missing and 0 added
    PASS  straps       3809 M8/M9 wires and vias of the special nets in the reference
    check_pins: PASS
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (netlist build/pfb_c0/results/asap7/pfb/base/6_final.v, 7154 edges)
    PASS scan shift: 16 chains, 20712 flops
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (RTL, 16 files, 7154 edges)
    FOUR STATE PASS: 10093 core samples, 916 register samples, 3 resets (RTL, 16 files, 10158 edges)
    PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
    MISS  utilization            69.7% (cells, taps and macros over the core; target 66% within 2 points) (a known miss, listed)
    PASS  slvt_share             13790 of 138703 cells SLVT, 9.9% (limit 28%); LVT 15245, RVT 109668
    PASS  hold_buffers           12426 cells named hold*, 965.6 of 18922.7 um2, 5.10% of the cell area (limit 7%)
    FOUR STATE PASS: 10093 core samples, 916 register samples, 3 resets (netlist build/pfb_c0/results/asap7/pfb/base/6_final.v, 10158 edges)
    equiv: eqcheck ended after 37 s: equal
    equiv: PASS, build/pfb_c0/results/asap7/pfb/base/6_final.v equals the RTL
    MISS  slow_clk_skew          62.3 ps across the flops (limit 60) (a known miss, listed)
    PASS  slow_clk_macro_tap     18 macros at 296.4 to 353.9 ps, 85.5 ps before the mean flop (60 to 100)
    PASS  fast_clk_skew          48.4 ps across the flops (limit 60)
    PASS  fast_clk_macro_tap     18 macros at 175.2 to 218.8 ps, 52.0 ps before the mean flop (40 to 75)
    check_targets: PASS

A0's four-state failures are expected and asserted by their targets
(``runs/four_state.rst``). C0's two MISS lines are its listed target misses;
the target check fails if either is ever met. In C0's slow clock-target
session the one failed item is that skew.

Views
-----

``make views`` ran in the same clone: the layout views of A0 and B0 from
20:39 to 20:47 UTC while C0's sign-off ran (``make views-a0 views-b0
views-compare-a0 views-compare-b0``, which rebuilt nothing of the layouts),
and the whole ``make views`` from 22:08 to 22:12, after the sign-off. It wrote
C0's GDS, LEF, netlist, SPEF, the functional and scan shift Liberty at SS, TT
and FF (each corner in a session of its own), the SDCs, the scan-arc
comparison at each corner, C0's RTL, and the equivalence results: the
equivalence checker's run on A0 (equal, 29 s) and on C0 (equal, 34 s), and
for B0 the sign-off command's rtl check of this run (771 outputs and 20,710
registers proved equal to the patched RTL).

What was not run
----------------

``make release`` was not run: its release bars fail on C0's open goal by
design. The equivalence checker was not run on B0's netlist; it gives no
answer there (``runs/four_state.rst``). C0's step proofs
(``make equiv-c0-steps``) are not part of ``make signoff`` and were not run
again here.
