a0-r5: A0's clock nets held to 90 ps
====================================

The requirements hold every clock net to a 90 ps transition, in A0 too. A0's
SDC asks for it with ``set_max_transition 90 -clock_path [all_clocks]``, but
the timer that the flow and sign-off use applies no clock-path limit, and A0's
sign-off judges every pin at 120 ps. In run a0-r4 one clock pin was over:
``clkbuf_leaf_0_u_return__00667_/A`` at 90.06 ps at SS, in both modes (run
record refresh, A0's targets and clock-net transitions).

The check
---------

``scripts/check_targets.py clock_slew`` extracts the routed DEF as sign-off
does (``eco/extract.tcl``), then reads the transition of every pin that the
timer counts in a clock network, 23,509 pins, at SS, TT and FF in func and
shift, against 90 ps (``scripts/clock_slew.tcl``). ``make check-clock-slew``
runs it in CI, and ``make check-targets`` in ``make signoff``. On a0-r4's DEF
(SHA-256 ``ccf723e5...``, rebuilt byte for byte this session) it fails:

.. code-block:: text

   clkbuf_leaf_0_u_return__00667_/A                     90.06 ps  net clknet_2_0__f_u_return__00667_
   FAIL  clock_slew_ss_func     1 pins over 90 ps of 23509 clock pins; worst 90.06 ps at clkbuf_leaf_0_u_return__00667_/A
   FAIL  clock_slew_ss_shift    1 pins over 90 ps of 23509 clock pins; worst 90.06 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_tt_func     0 pins over 90 ps of 23509 clock pins; worst 79.72 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_tt_shift    0 pins over 90 ps of 23509 clock pins; worst 79.72 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_ff_func     0 pins over 90 ps of 23509 clock pins; worst 75.48 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_ff_shift    0 pins over 90 ps of 23509 clock pins; worst 75.48 ps at clkbuf_leaf_0_u_return__00667_/A
   check_targets: FAIL (2 checks)

With a limit of 85 ps the same reading lists four pins on two nets: three
leaf inputs of ``clknet_2_0__f_u_return__00667_`` (90.06, 87.65 and 86.19 ps)
and ``clkbuf_6_31__f_clk/A`` (86.55 ps) on the main tree.

The cause
---------

``clknet_2_0__f_u_return__00667_`` is a branch of the return path's gated
clock. Its BUFx12f drives five leaf buffers beside it and three about 95 um
west, through wires that already ran on M6 and M7. The driver's own output
read 53.9 ps and the near leaves 55 to 57 ps; the far ones 86 to 90 ps. In the
timer, on a0-r4's parasitics, other drivers in its place gave:

.. list-table::
   :header-rows: 1

   * - Driver
     - Driver output (ps)
     - Farthest leaf input (ps)
     - Clock at that leaf (ps, change)
   * - BUFx12f, LVT (a0-r4)
     - 53.9
     - 90.1
     - 387.1
   * - BUFx16f, LVT
     - 44.0
     - 84.2
     - +0.6
   * - BUFx24, LVT
     - 37.2
     - 80.6
     - +4.2
   * - BUFx16f, SLVT
     - 38.0
     - 81.0
     - -8.4

The net's routes, not only its cells, were tried in the flow: routing it again
on M5 to M7 left the pin at 88.10 ps, and on M5 to M7 with double-width wires
at 89.65 ps. The step reads that pin at 90.12 ps before it acts, against
sign-off's 90.06 ps; the cause of the difference was not looked into.

The flow step
-------------

``flow/route_clock_slew.tcl`` runs at the end of A0's detailed-route stage.
It extracts the routes as sign-off does, reads every clock pin at the slow
corner, and sizes the driver of each clock net with a pin over 88 ps (90 ps
less a 2 ps margin) up to the next buffer of the tree's list; it legalizes it
with every other cell locked, routes its nets again, and reads again, and
stops the flow if a pin is still over. C0's flow keeps its own hook, and C0
rebuilt byte for byte (``016d7de4...``).

.. code-block:: text

   [INFO FLW-0813] round 1: 1 of 23509 clock pins over 88.0 ps at the slow corner
   [INFO FLW-0814]   clkbuf_leaf_0_u_return__00667_/A 90.12 ps, net clknet_2_0__f_u_return__00667_
   [INFO FLW-0820] clkbuf_2_0__f_u_return__00667_: BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   [INFO FLW-0816] routed again: clknet_0_u_return__00667_ clknet_2_0__f_u_return__00667_
   [INFO FLW-0813] round 2: 0 of 23509 clock pins over 88.0 ps at the slow corner

Against a0-r4 the DEF changes in that one cell, now a BUFx16f one row lower,
the fill around it and the two nets' wires. A0's DEF is ``aa9dd9b3...``.

Checks on a0-r5
---------------

The clock-net check passes at every corner and in both modes:

.. code-block:: text

   PASS  clock_slew_ss_func     0 pins over 90 ps of 23509 clock pins; worst 86.55 ps at clkbuf_6_31__f_clk/A
   PASS  clock_slew_ss_shift    0 pins over 90 ps of 23509 clock pins; worst 86.55 ps at clkbuf_6_31__f_clk/A
   PASS  clock_slew_tt_func     0 pins over 90 ps of 23509 clock pins; worst 75.93 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_tt_shift    0 pins over 90 ps of 23509 clock pins; worst 75.93 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_ff_func     0 pins over 90 ps of 23509 clock pins; worst 72.96 ps at clkbuf_leaf_0_u_return__00667_/A
   PASS  clock_slew_ff_shift    0 pins over 90 ps of 23509 clock pins; worst 72.96 ps at clkbuf_leaf_0_u_return__00667_/A

The same reading on the whole sign-off run's own SS parasitics
(``parasitics/SS.spef`` of the run below) gives 86.55 ps worst, and 83.73 ps
at ``clkbuf_leaf_0_u_return__00667_/A``.

The target check (``make check-targets``) passes every item. Against a0-r4:
the same outline (66.6%, 1.402:1), SLVT share (9.1%) and hold buffers
(3.22%); skew 50.7 ps at SS (the same) and 38.5 ps at FF (36.3 in a0-r4);
macro lead 85.9 ps at SS (85.8) and 49.7 ps at FF; the B0 dry run finds 17
nets over 90 ps and no hold endpoint under 10 ps.

The whole sign-off run ``signoff run signoff/pfb.toml --record`` (31 min):

.. code-block:: text

   SIGNOFF PASS pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of a0-r4 to the digit (setup +38.9 ps at SS in func and
+169.7 ps in shift, hold +7.7 ps at FF and +13.4 ps at SS, worst transition
97.0 ps at SS, static IR drop 1.64% on VDD and 1.57% on VSS, 152.1 mW), but
for the wire length (1.20336e+06 um against 1.20335e+06).

B0 on a0-r5
-----------

``make b0`` ran its ECO on a0-r5. Its first round found 70 pins over 90 ps at
SS and none on a clock net (a0-r4's first round had the clock pin among its
71), touched 18 instances (12 added, 5 resized, 1 moved) and routed one net,
``net10984``, on M5 to M7; the second round found nothing to repair. B0's DEF
is ``f2aa60ea...``. The whole sign-off run
``signoff run signoff/pfb_b0.toml --record`` (32 min):

.. code-block:: text

   SIGNOFF PASS pfb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +38.9 ps at SS (func) and +169.7 ps (shift), hold +2.5 ps at FF (+2.2
on a0-r4) and +8.4 ps at SS, worst transition 89.8 ps at SS, static IR drop
1.64% on VDD and 1.57% on VSS. The frozen check counts 16 cells added, 5
resized, 1 moved and 4 removed against A0, and 66 nets rerouted (70 on
a0-r4).

The power table's script (``scripts/power_table.py``) on these two runs'
power reports gives 36.27 mW of standard cells and 96.27 mW for the block
with the macros at the specification's figures, for A0 and for B0, as on
a0-r4. C0 was not signed off again: its DEF is byte for byte c0-16's.

CI
--

The CI script, run in a fresh clone of commit f0d910b with an empty build
folder and an empty HOME at 8 threads, passed in 28 min 25 s (exit 0). It
rebuilt A0, B0 and C0 with the DEFs signed off above (``aa9dd9b3...``,
``f2aa60ea...``, ``016d7de4...``), and its checks passed: the floorplan and
flow checks, the clock-net check (the figures above), the B0 check (worst
hold 12.5 ps with B0's uncertainty after the last round, no pin above 90 ps),
equivalence of A0's and C0's netlists, scan shift, the four-state checks
with A0's expected unknowns, and the bench, coverage and mutant checks of
the sign-off command.
