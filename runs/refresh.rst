refresh: the mended refresh schedule, laid out again
====================================================

The bank timers gave three wrong gaps with legal register values and legal
register traffic. After a core reset or a write of ``T_REFI`` or ``T_RFC``,
channel N's phase restarted at ``T_RFC + (3 - N) x floor(T_REFI / 4)`` modulo
``T_REFI``. When that sum passed ``T_REFI`` the start phase lay inside the gap,
so the first gap showed at once as its remainder (channel 0 at ``T_REFI``
1000, ``T_RFC`` 400: 250 edges from the enable instead of 400 edges from the
enable plus 850). While the block was disabled the phase was held but a
channel whose held phase sat in the gap's last two phases stayed open, so it
picked and transferred inside a gap that the next enable resumed (six
transfers from edge 2666 to 2712, then the gap's last two edges at 2751). And
a restart whose first gap starts at the enable could put that gap within
``T_RC`` of a transfer made while disabled (``T_RC`` 120, ``T_REFI`` 1000, a
``T_RFC`` of 250 written as the block emptied: ``mem0_refresh`` rose 92 edges
after the last transfer).

Cause and mend
--------------

``rtl/pfb_bank_timers.sv`` now counts a start phase as inside the gap only when
it is 0, so every first gap is whole, and the offset-0 case still starts a
whole gap at the enable. A channel stays closed while the block is disabled and
its held phase is in a gap. Picks resume one cycle later than before, in cycle
``g + T_RFC - 1``, since a pick one cycle earlier could transfer just before a
disable that leaves the gap's last edge for the next enable.

The third fault needs the register block too, since the closure that keeps
``T_RC`` clear before a gap is counted in phases and a restart's gap at the
enable has none. ``rtl/pfb_regs.sv`` counts edges since the last transfer on
any channel and holds ``IDLE`` low until the count reaches ``T_RC``, so a
static write, and with it a restart, is taken at least ``T_RC`` + 3 edges
after the last transfer.

The refresh bench (``tests/bench/pfb_refresh_tb.sv``) checks every gap edge
against a schedule of enabled edges, the offset and length of each channel's
first gap after a restart (the offset-0 case included), and disables carried
out at each of a gap's last edges with entries waiting and ``memN_ready`` high,
where it predicts every request edge. Its run ``idle`` makes the third case: a
burst of five decisions on one bank of channel 0 with a late accept, a
disable, the ``T_RFC`` write aimed as the block empties and tried again until
taken, and the enable at once after it.

.. list-table:: Refresh bench runs (simulator, ``make refresh-bench``)
   :header-rows: 1

   * - RTL
     - ``+test=restart +seed=1``
     - ``+test=disable +seed=2``
     - ``+test=idle +seed=3``
   * - before the mends (039dc81)
     - 40 errors
     - 29 errors
     - not run
   * - first two mends only (33299b4)
     - pass
     - pass
     - fails: rise 92 edges after the transfer at 2825
   * - mended, A0's patched RTL
     - pass
     - pass
     - pass: rise 928 edges after channel 0's last transfer
   * - mended, C0's RTL
     - pass
     - pass
     - pass

The run ``idle`` failed at 88 to 107 edges on the RTL of 33299b4 over seeds 1
to 7 and clock periods from 0.87 to 1.1 ns, and passed on every such run of
the mended RTL. There its first ``T_RFC`` write, four edges after the last
transfer, is ignored as ``IDLE`` is still low.

The bench also failed once on a missing input file. Sign-off runs it for A0
and C0 as an extra bench inside its coverage and mutant checks, and
``make refresh-bench``, ``refresh-bench-c0`` and ``c0-bench`` run it and C0's
own bench by the simulator in CI and in ``make signoff``.

The locked testbench
--------------------

The first copy of the locked testbench expected the old cut-short first gap.
With ``T_REFI`` 2031 and ``T_RFC`` 982 channel 0's start sum passes
``T_REFI``, and its run ``test=timing,seed=2`` read the mended first gap 1013
edges late (edges 30495 to 30497, ``memN_refresh 0000, expected 0001``) on
the RTL and on both netlists of every revision. Coverage and the mutant check
need every run to pass, so neither could run, and those items stood in
``signoff/pending``. The corrected copy keeps a start phase past the gap's
first edge out of the gap until the phase has left it. On the mended RTL,
with ``IDLE`` held for ``T_RC``, sign-off's bench group passes all 16 runs,
coverage passes, and the mutant check passes with the same three survivors
as release 1.1 (``runs/mutants.rst``). The pending rows are gone.

Layouts
-------

All at 8 threads. Setup at SS in func mode and hold at FF, from the flow's
final report unless marked sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Result
   * - a0-r1
     - mended RTL, A0's settings, pins placed again by the flow
     - 
     - +20.5
     - +6.0
     - dropped: 1,394 of 1,445 pins moved from release 1.0.1's
   * - a0-r2
     - as a0-r1 with the released pins kept (``flow/pins_a0.tcl``)
     - 118,424
     - +24.3
     - +7.3
     - A0's layout, DRC 0
   * - B0
     - B0's ECO on a0-r2
     - 
     - 
     - +2.3 (ECO)
     - round 1 touched 12 cells, round 2 touched 2
   * - c0-11
     - mended RTL in C0, c0-8's settings
     - 
     - -27.9
     - 
     - missed on ``rst_n`` to the bank timers' gate enable
   * - c0-12
     - the timers' gate takes the core reset an edge late (step 1)
     - 
     - -17.0
     - 
     - missed on ``rst_n`` to a register counter's gate
   * - c0-13
     - with wide tracks for long late nets and ends within reach closed
       from global routing on (``tools/route_settings_c0.tcl``)
     - 
     - -15.2
     - 
     - 3 endpoints, TNS -31.5 ps
   * - c0-14
     - the register block's counters clear on a registered reset (step 7)
     - 140,635
     - +24.0
     - +5.9
     - C0's layout, DRC 0
   * - c0-15
     - c0-14's inputs again, after C0's repair settings moved into the make
       include
     - 
     - +24.0
     - +5.9
     - as c0-14
   * - a0-r3
     - ``IDLE`` held for ``T_RC`` after the last transfer
     - 113,412
     - +28.7
     - +7.3
     - sign-off FAIL on transitions only: 3 pins at 134 ps against 120 ps
   * - a0-r4
     - transitions repaired again after the timing repair on global routes
     - 113,426
     - +38.9 (sign-off)
     - +7.7 (sign-off)
     - A0's layout, SIGNOFF PASS
   * - B0, first
     - B0's ECO on a0-r4
     - 
     - +31.5 (ECO)
     - 
     - B0 check FAIL: 2 pins over 90 ps; sign-off found 44
   * - B0
     - with ``scan_en`` judged let go and slow nets on M5 to M7
     - 113,438
     - +31.5 (ECO)
     - 
     - B0's layout, 26 of A0's instances touched
   * - c0-16
     - ``IDLE`` held for ``T_RC`` after the last transfer
     - 134,887
     - +27.2 (sign-off)
     - +7.1 (sign-off)
     - C0's layout, DRC 0

Before the mend a0-r1's flow placed the pins anew, so the first A0 moved
pins. Keeping release 1.0.1's pin file for A0 as well as C0 makes the two
layouts share pins again, and the pin check of C0 against A0 passes.

C0 missed setup twice on paths from ``rst_n`` to clock gate enables, which
were already C0's tightest paths (c0-8's worst, and c0-10's miss). The bank
timers' gate opened on the core reset itself (step 1), and the register
block's counters cleared on it. The gates are clocked early, so the port's
input delay left little for the wire and logic to each enable, and the mended
RTL's placement gave them less. Taking the reset an edge late through a
register (steps 1 and 7) cuts those paths at the port. The specification's C0
section argues why no output differs.

Bench figures
-------------

The sign-off bench figures moved with the mend, by far more than one edge of
resume a gap could explain. Runs depth80 and depth48 are the sign-off
command's bench check (``--only bench``) on the mended RTL, depth48 on a copy
of the configuration and the RTL with ``WINDOW_DEPTH`` set to 48. The figures
before the mend are release 1.1's record and the same run on the RTL of
039dc81 at depth 48.

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload (cycles per fetch)
     - Spread (cycles per fetch)
   * - before the mend, depth 80 (release 1.1)
     - 2.219
     - 1.686
   * - mended, depth 80 (run depth80)
     - 2.047
     - 1.680
   * - before the mend, depth 48
     - 3.025
     - 1.785
   * - mended, depth 48 (run depth48)
     - 2.244
     - 1.788

The workload run's figure is aliasing between its stimulus and the refresh
schedule, not a change of throughput. We traced both runs edge by edge in the
simulator (the workload run, seed 1, on copies of the patched RTL with the old
and the new bank timers). Of the mend's three parts only the later resume acts
in this run: the start phases are 6820, 4675, 2530 and 385, none inside a gap,
and the block stays enabled from edge 1492. The load offers a decision every
edge, so the 80-entry window is nearly always full (8,892 of 16,962 decisions
refused as window full before the mend, 8,381 after). A busy channel transfers
4, 4, 4 and 12 edges apart, so all its transfers share one remainder modulo 4,
and the entry freed by a transfer at edge a is filled at the next edge by the
decision for channel (a + 3) mod 4, because the rotating pattern gives decision
i channel i mod 4. Moving every resume one edge (channel 1 after its gap at
5783, 5787 and on before the mend, 5784, 5788 and on after it) hands the freed
entries to another channel, and from there one channel can hold the whole window
for a thousand edges or more while the others have nothing to fetch (channel 3
held 79 or 80 entries from edge 9750 to 11750 before the mend).

With the resume phase set by hand to ``T_RFC - k`` in those copies, the figure
was 1.664 (k = 4), 2.709 (3), 2.219 (2, before the mend), 2.047 (1, the mend)
and 1.692 (0). The runs at k = 3 and 4 fail the bench by presenting a request
in a gap. The random spread run has no such aliasing and moved by 0.4%. The
mend's real cost is at most one fetch per gap per channel, since the first
transfer after a gap moves from the first edge after it to the second, about
0.1% of the measuring window.

In both runs no channel was left open with an eligible entry and an idle port
without picking, every gap was 385 edges long and 8,580 apart, no request was
presented in a gap, and the closest transfer before a gap rose was 51 edges
(before) and 52 edges (after), against ``T_RC`` of 51. At depth 80 both figures stay under
the 3.0 cycles per fetch that the specification allows, but the workload
figure should not be used to compare RTL changes.

Transitions of A0 and B0
------------------------

The register block's counter moved enough of the placement that a0-r3 failed
sign-off's transition check on one net, although its flow had passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_slots._11387_/A 0.134 ns (at most 0.12)

The flow's timing repair on global routes had sized up the loads of an AND2x2
(a CKINVDCx20 and a new INVx11) after its transition repair had run, and the
flow's own final report showed the same 134 ps. A0's global-route hook now
repairs transitions again after the timing repair (``flow/route_slew.tcl``).
In a0-r4 that resized 21 cells and added 14 buffers, and A0 signs off.

B0's ECO on a0-r4 then left two pins over its 90 ps limit, and sign-off's
check of that B0 found 44 over at SS:

.. code-block:: text

   fail slew/func/SS: 42 pins over; worst u_window.g_entry[1].u_gate.u_icg/SE 0.09698 ns (at most 0.09)
   fail slew/func/FF: 1 pins over; worst rebuffer11001/A 0.09301 ns (at most 0.09)

``scan_en`` is a constant in both modes, so the ECO's timer gave its nets no
transition, while sign-off checks them. The flow builds ``scan_en``'s tree to
A0's 120 ps less its 20% margin, and the window's clock gate enables read up
to 97 ps. The rounds now judge and repair transitions with ``scan_en`` let go.
The other net, a BUFx16f driving an INVx8 26 um away, read 96 ps on its
extracted wires, which no resizing mends, and a leaf of a clock net read
90.1 ps. A net still over the limit after the repair is now routed again on
M5 to M7. A trial of the router's own repair on extracted wires was set aside,
since its quick extraction took the first net as mended at 93.9 ps.

.. list-table:: B0's ECO on a0-r4 (SS, func)
   :header-rows: 1

   * - ECO
     - Pins over 90 ps before
     - Touched
     - Pins over 90 ps after
   * - first
     - 31 (``scan_en`` not counted)
     - 14 cells
     - 2 by the ECO, 44 by sign-off
   * - final
     - 71
     - 18 cells, 2 nets on M5 to M7
     - 0

Sign-off
--------

Whole runs of ``signoff run`` at each revision's own limits, with
``--record`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup SS (ps)
     - Hold FF (ps)
     - Open
   * - ``pfb`` (a0-r4)
     - SIGNOFF PASS, 28 checks
     - +38.9
     - +7.7
     - nothing
   * - ``pfb_b0``
     - SIGNOFF PASS, 29 checks
     - +38.9
     - +2.2
     - nothing
   * - ``pfb_c0`` (c0-16)
     - SIGNOFF OPEN, 27 checks
     - +27.2
     - +7.1
     - the power goal, 27.61 mW against 26.83 mW

C0's first run on c0-16 passed the static IR drop at 1.91%, so its pending
row (2.06% in c0-14) failed as unneeded, and was removed before the run above.
The mutant check kept release 1.1's three survivors on A0's RTL.

.. code-block:: text

   SIGNOFF PASS pfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pfb_c0 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail cell_power_mw: 27.612 (at most 26.83)

B0's frozen check found 16 cells added, 5 resized, 1 moved and 4 removed
against A0, and 70 nets rerouted. Static IR drop was 1.64% in A0 and B0 and
1.91% in C0. A0's and B0's standard cells draw 36.27 mW on the workload
against release 1.1's 33.54 mW, C0's 27.61 mW against 27.62 mW
(``runs/power.rst``). Most of A0's difference is in the placement and timing
repair buffers: 1,724 more, at 12.01 mW against 9.76 mW. The own checks all passed on
these layouts (README, Status). ``make views`` was not run on them.

The CI script, run in a fresh clone of commit 4656c35 with an empty build
folder, passed in 21 min 53 s, and its A0, B0 and C0 DEFs were byte for byte
those signed off above.

A0's targets and clock-net transitions
--------------------------------------

The target check on a0-r4's DEF (``scripts/check_targets.py`` with the
outline, Vt, hold-buffer and clock items, run again on the same DEF for the
README's table of targets):

.. code-block:: text

   PASS  aspect                 core 302.40 x 215.73 um, 1.402:1 (target 1.4:1 within 1%)
   PASS  utilization            66.6% (cells, taps and macros over the core; target 66% within 2 points)
   PASS  slvt_share             10314 of 113426 cells SLVT, 9.1% (limit 28%); LVT 12837, RVT 90275
   PASS  hold_buffers           6768 cells named hold*, 543.5 of 16893.1 um2, 3.22% of the cell area (limit 7%)
   PASS  slow_clk_skew          50.7 ps across the flops (limit 60)
   PASS  slow_clk_macro_tap     18 macros at 297.1 to 328.5 ps, 85.8 ps before the mean flop (60 to 100)
   PASS  fast_clk_skew          36.3 ps across the flops (limit 60)
   PASS  fast_clk_macro_tap     18 macros at 180.8 to 204.8 ps, 49.7 ps before the mean flop (40 to 75)

A0's sign-off holds every pin to 120 ps. The requirements hold clock nets to
90 ps, and A0's SDC asks for it with ``set_max_transition 90 -clock_path
[all_clocks]``. A timing run on a0-r4's final database with sign-off's SS
parasitics and ``constraints/pfb_func.sdc`` in the timer, with
``report_check_types -max_slew -violators``, listed no pin. With the clock-path
limit lowered to 50 ps it still listed none, although clock pins read up to
90 ps, so the timer applies no clock-path limit, neither in the flow's repair
nor in sign-off. With ``set_max_transition 90`` on the whole design it listed
71 pins, the same count as B0's first ECO round, and one of them is on a clock
net:

.. code-block:: text

   u_window.g_entry[1].u_gate.u_icg/SE    90.00   96.98   -6.98 (VIOLATED)
   ...
   clkbuf_leaf_0_u_return__00667_/A       90.00   90.06   -0.06 (VIOLATED)

The other 70 are data pins, within A0's 120 ps. The clock pin's net,
``clknet_2_0__f_u_return__00667_``, is a branch of the return path's gated
clock and one of the two nets that B0's ECO routes on M5 to M7, and B0's
sign-off at 90 ps everywhere passes. So a0-r4 misses the clock-net limit by
0.06 ps on one pin. Run a0-r5 mends it, with a clock-net check at every
corner (run record a0-r5).
