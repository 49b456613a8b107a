c0: the C0 power-recovery layouts
==================================

C0 is ``pfb`` built again from C0's RTL (release 1.0.1's patched RTL with the
changes of ``eco/c0_*.patch``) in A0's die and pins, with B0's limits in the
flow from the first placement. Its standard cells must draw at most 26.83 mW
at TT on the workload. The best layout that met timing, run c0-8, draws
27.62 mW, 5.92 mW below B0's 33.54 mW but 0.79 mW over the goal, so the goal is
pending (``signoff/pending``). Every run below is at 8 threads on the full
design, and every power figure is the sign-off command's power run on the
routed layout (TT, the whole ``test=workload`` run, standard cells only).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Cells (mW)
     - Setup SS (ps)
     - Hold (ps)
     - Result
   * - B0
     - release 1.0.1
     - 33.54
     - +43.0
     - +3.0
     - signed off
   * - c0-k0
     - RTL steps 1 to 4 (slot groups, matrix segments, arrival hold),
       repairs aimed at 90 ps, no buffers kept from the placer's trial
       repairs, hold margin 2 ps
     - 28.40
     - +44.7
     - +3.8
     - timing met
   * - c0-4
     - as c0-k0 with timing-driven placement off
     - 
     - 
     - 
     - stopped: 31,000 setup buffers at placement, and the tree step had not
       ended after 25 minutes
   * - c0-5
     - arrival data behind eight clock gates, ``present`` in the slot gates
       with ``rst_n`` in their enables
     - 27.17
     - -77.8
     - -2.0
     - setup missed on the timing registers' constants, and ``rst_n`` to the
       slot gates 37 ps late
   * - c0-6
     - ``present`` takes the reset an edge late (step 5), and a last repair
       on the routed layout
     - 28.08
     - +40.2
     - +7.3
     - timing met; 1.27 mW of hold buffers on ``mem_ret_data``
   * - c0-7
     - the timing constants' gate (step 6), power recovery on global routes,
       skew limit 40 ps
     - 
     - 
     - 
     - stopped at global routing: the flow's recovery step reports power with
       both corners loaded, which the router refuses
   * - c0-8
     - arrival hold back to a multiplexer, the recovery as a flow hook, skew
       limit 50 ps
     - 27.62
     - +17.2
     - +5.0
     - timing met; the layout of record
   * - c0-9
     - the exit's ``cell_data`` behind eight gates, skew limit 40 ps
     - 
     - 
     - 
     - stopped after the tree: ``rst_n`` to the register block missed setup
       by 142 ps, since the tighter skew limit made the whole tree later
   * - c0-10
     - as c0-8, with the exit's ``cell_data`` behind eight gates
       (``eco/trials/c0_7_exit_gates.patch``)
     - 27.07
     - -49.0 (flow)
     - +3.6 (flow)
     - setup missed on ``rst_n`` to the register block, the same paths and
       the same -142.4 ps after the tree as in c0-9 at the 50 ps skew limit

From c0-k0 on, each run was judged on the breakdown of the run before it, and
all the fixes that the breakdown supported went into the next run.

c0-10 is the exit gate of c0-9 with c0-8's settings, built after release
1.1's run had begun, so it is a trial and not in C0's RTL. Its power comes
from ``signoff run signoff/pfb_c0.toml --only power,goals`` on its routed
layout, and its slack from the flow's final report on extracted wires, since
its timing miss rules out a whole sign-off. It draws 27.07 mW, 0.56 mW below
c0-8 and still 0.24 mW over the goal. By the breakdown of the two runs, the
exit's flip-flops fell from 1.06 to 0.75 mW, hold buffers from 0.95 to 0.81 mW
and repair buffers from 12.45 to 12.21 mW; the rest moved by the placement
draw (u_window +0.13 mW, u_buffer -0.23 mW). Its worst paths start at
``rst_n``, whose 360 ps budget leaves under 550 ps to cross the die to the
register block and the bank timers' gates: they were c0-8's worst paths too,
at +3.6 ps after the tree, and in c0-9 and c0-10 they came out 142.4 ps late
after the tree, and 49 ps late after the routed repair, which undid its rounds.
So the exit gate alone does not reach the goal, and with it the reset paths
become the ones that close or not. A run that meets the goal needs both this
gate and a further 0.24 mW, and a reset path with room, which is work for a
later revision.

What each fix saved
-------------------

The savings come from the power breakdowns of the routed runs
(``scripts/power_breakdown.py``), each against the run where the change was
not yet in. Runs differ also by their placement, and repair buffers moved by
up to 1 mW between runs with the same settings (u_window's 1.60 mW in c0-5
against 2.69 mW in c0-6).

.. list-table::
   :header-rows: 1

   * - Fix
     - Measured in
     - Saving (mW)
   * - Slot table's ``lap``, ``requested`` and ``filled`` behind 64 gates
     - u_slots flip-flops, B0 3.17 to c0-k0 0.73
     - 2.44
   * - Row matrix by segments
     - matrix rows, B0 3.02 to c0-k0 0.75
     - 2.27
   * - Arrival data held while no return arrives
     - arrival register and entries, B0 2.66 to c0-k0 1.64
     - 1.02
   * - ``present`` in the slot gates
     - u_slots flip-flops, c0-k0 0.73 to c0-6 0.16
     - 0.57
   * - Timing constants behind one gate a channel
     - the four channels' flip-flops, c0-6 1.45 to c0-8 0.86
     - 0.59
   * - Hold margin 2 ps in place of 5
     - hold buffers, B0 1.17 to c0-k0 0.54
     - 0.63
   * - Clock tree behind the gates
     - clock tree, B0 5.72 to c0-8 4.50
     - 1.22
   * - B0's 90 ps limit from the first placement
     - repair buffers, B0 9.77 to c0-8 12.45
     - -2.68

The arrival register behind clock gates (c0-5, c0-6) saved 0.30 mW at its
flip-flops, but its clock then came later than the port budgets' reference,
and the 512 ``mem_ret_data`` inputs took 0.57 to 1.04 mW more of hold buffers,
so c0-8 holds it with a multiplexer again. The power recovery on global routes
changed nothing in c0-8, since the setup slack there (+9.5 ps) was under its
10 ps margin.

Largest units
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - B0 (mW)
     - c0-8 (mW)
   * - u_window
     - 6.69
     - 5.40
   * - clock tree
     - 5.72
     - 4.50
   * - u_buffer
     - 3.72
     - 4.34
   * - u_return
     - 4.29
     - 3.40
   * - u_exit
     - 3.73
     - 3.74
   * - u_slots
     - 3.31
     - 0.48

In c0-8 the repair buffers are the largest group, 43,437 cells at 12.45 mW.
The largest trees are the buffer macros' write bus (508 trees to eight macros
each across 261 to 274 um, 3.94 mW at 0.185 toggles a cycle), the top level's
inverters on the read data (1.32 mW), the window's insert fan-out (0.90 mW),
and the exit's output register to the east pins (0.76 mW for ``cell_data``,
0.46 mW for ``cell_desc``).
These are the nets that B0's 90 ps limit buffers from the first placement,
where B0 repaired them to 96 ps and sign-off then found them under 90 ps. What
is left of the free-running flip-flops (2,549, 3.94 mW and 3.71 mW of tree) is
led by the exit's ``cell_data`` (0.87 mW), the arrival register (0.80 mW) and
the window's candidate flags (0.46 mW).

Sign-off of c0-8
----------------

A whole sign-off run of ``signoff/pfb_c0.toml --record`` on c0-8, from
15:02 to 16:29 UTC (87 minutes, with CI's runs beside it), with the power goal
on the pending list. Every check passed but the goal ``cell_power_mw``, which
is open, and the run wrote C0's 18 rows of ``runs/signoff.csv``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 108 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  structure    7 of 7 items passed, 189 s
    PASS  grid         7 of 7 items passed, 223 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  macros       11 of 11 items passed, 428 s
    PASS  crossings    5 of 5 items passed, 541 s
    PASS  equiv        6 of 6 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  rtl          6 of 6 items passed, 791 s
    PASS  lvs          7 of 7 items passed, 1366 s
    PASS  electrical   13 of 13 items passed, 1550 s
    PASS  parasitics   3 of 3 items passed, 1563 s
    PASS  slack        36 of 36 items passed, 1570 s
    PASS  corners      11 of 11 items passed, 1573 s
    PASS  gatesim      24 of 24 items passed, 1910 s
    PASS  power        4 of 4 items passed, 3175 s
    PASS  drc          3 of 3 items passed, 3324 s
    PASS  routing      6 of 6 items passed, 3429 s
    PASS  ir           2 of 2 items passed, 3523 s
    PASS  exceptions   3 of 3 items passed, 5200 s
    PASS  constrained  19 of 19 items passed, 5202 s
    PASS  clocks       16 of 16 items passed, 5202 s
    PASS  sdc          23 of 23 items passed, 5205 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_power_mw: 27.624 (at most 26.83) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfb_c0 (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its figures are ``cell_power_mw`` 27.62, ``power_mw`` 143.48 (the macros at
their Liberty power plus the specification's figures), setup at SS +17.2 ps
in the functional mode and +234.3 ps in shift, hold +5.0 ps at FF and
+19.2 ps at SS, and 80,364 synthesized cells, the same as an earlier run of
the same layout with ``--only power,goals,slack,electrical``. The static drop
is 11.8 mV on VDD (1.69%) and 10.0 mV on VSS (1.43%). The mutant check caught 28 of 30
over all modules and all of the control logic's draw, and left the register
port's recovery flag and a clock inversion at the matrix gate (run record
Mutants, C0).

Own checks
----------

``make check-c0`` on c0-8:

::

    PASS  die          (0, 0) (306.72, 220.32) um
    PASS  pins         1445 pins compared: 0 moved or reshaped, 0 on another layer, 0 of another direction or use, 0 unplaced
    PASS  rows         3258 rows in the reference, 3258 in the layout, 0 missing and 0 added
    PASS  straps       3809 M8/M9 wires and vias of the special nets in the reference
    PASS scan shift: 16 chains, 20712 flops
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (RTL, 16 files, 7154 edges)
    FOUR STATE PASS: 7090 core samples, 643 register samples, 2 resets (netlist ..., 7154 edges)
    FOUR STATE PASS: 10093 core samples, 916 register samples, 3 resets (RTL, 16 files, 10158 edges)
    FOUR STATE PASS: 10093 core samples, 916 register samples, 3 resets (netlist ..., 10158 edges)
    equiv: eqcheck ended after 64 s: equal
    MISS  utilization            69.7% (cells, taps and macros over the core; target 66% within 2 points)
    PASS  slvt_share             13790 of 138703 cells SLVT, 9.9% (limit 28%)
    PASS  hold_buffers           12426 cells named hold*, 965.6 of 18922.7 um2, 5.10% of the cell area
    MISS  slow_clk_skew          62.3 ps across the flops (limit 60)
    PASS  slow_clk_macro_tap     18 macros at 296.4 to 353.9 ps, 85.5 ps before the mean flop (60 to 100)
    PASS  fast_clk_skew          48.4 ps across the flops (limit 60)
    PASS  fast_clk_macro_tap     18 macros at 175.2 to 218.8 ps, 52.0 ps before the mean flop (40 to 75)

A0's DEF, rebuilt twice in this work, had the same SHA-256 both times
(``330a2265...``), and the pin check compares C0's DEF with it: the die, all 1,445 pins by name,
layer and shape, the 3,258 rows and the 3,809 M8 and M9 wires of the power
grid are the same. It fails on a copy of A0's DEF with one pin moved by
0.144 um (``tests/checks/run_checks.py``, case ``pins_moved``). The target
check lists two misses, which fail the check if they are ever met: the cells,
taps and macros fill 69.7% of A0's core against 66% within 2 points, because
A0's core was sized for A0's cells and C0 keeps it, and the skew at SS is
62.3 ps against the specification's 60 ps (48.4 ps at FF). c0-k0 had 41.6 ps
and c0-6 64.9 ps at SS.

Equivalence
-----------

The clock-gating steps are proved by the equivalence checker on tops where
the changed units are built in full and the others are black boxes on both
sides, since no job on the whole design gave an answer (``tools/README.rst``,
C0 step proofs). Steps 2 and 3 each pass against the step before, and step 3
against step 1, in 33, 147 and 170 s, and each job fails on a planted fault.
Step 4 changes a register's value and step 5 lets ``present`` keep stale bits
for an edge, so both are argued in the specification. Step 6 keeps every
register's value, but its job gave no answer within the budget, so it is
argued there too. C0's final netlist against C0's RTL is the ``equiv`` item of
the sign-off run above and ``make equiv-c0`` below.

CI
--

CI's test command, ``.ci/run`` with ``make ci``, was timed in fresh clones at
8 threads, each with an empty build folder, on this machine while C0's whole
sign-off and other runs went on beside it, so both times are longer than on
an idle machine:

.. list-table::
   :header-rows: 1

   * - Commit
     - What CI does
     - Time
     - Result
   * - 95899de (before C0)
     - A0's and B0's flows and checks, the bench, coverage and mutants
     - 30 min 16 s
     - exit 0
   * - 603f5e0 (with C0)
     - the same, with C0's lock, design and bench checks, C0's flow beside
       A0's and B0's, and then ``make check-c0``
     - 54 min 41 s
     - exit 0

CI was already at the requirements' 30-minute aim without C0, and C0 adds
about 25 minutes. The third flow runs beside the other two, and most of the
rest is C0's own checks after it, which wait for A0's DEF. C0's whole sign-off
run, with its mutants and coverage on C0's RTL, stays in ``make signoff``
only, as A0's and B0's do, because one such run takes about an hour and 36 GB.
