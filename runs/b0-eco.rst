b0-1: the B0 ECO on the A0 layout
=================================

The B0 stage ran on a copy of the A0 layout built from commit bfb6980. That
layout holds 112,010 standard cells and 18 macros, so 112,028 instances count
towards B0's limit of 3% (3,360 instances). Its sign-off figures under the A0
limits are those of d80-4.

What B0 had to fix
------------------

We first judged the unchanged A0 layout by B0's limits
(``signoff run signoff/pfb_b0.toml --only slack,electrical``, with ``layout``
set to the A0 copy). With the 10 ps hold uncertainty no hold check fails, and
only the 90 ps transition limit is missed, on 8 pins of five nets at SS:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Hold endpoints failing
     - Worst hold (ps)
     - Pins over 90 ps
   * - func and shift, SS
     - 0
     - +7.3
     - 8
   * - func and shift, TT
     - 0
     - +7.0
     - 0
   * - func and shift, FF
     - 0
     - +0.5
     - 0

At FF, 1 endpoint lies within 1 ps of failing, 16 within 2 ps and 104 within
5 ps. The report's lines::

    FAIL  electrical   11 of 13 items passed, 868 s
            fail slew/func/SS: 8 pins over; worst rebuffer2650/A 0.1068 ns (at most 0.09), hold56566/A 0.1068 ns (at most 0.09)
            fail slew/shift/SS: 8 pins over; worst rebuffer2650/A 0.1068 ns (at most 0.09), hold56566/A 0.1068 ns (at most 0.09)
    PASS  slack        36 of 36 items passed, 872 s
    figures: period_ns=0.909 setup_slack_ns=0.019049 hold_slack_ns=0.000491

The worst hold at FF is what the A0 flow aims at, a hold margin of 5 ps on
top of A0's 5 ps uncertainty. The project's own dry run
(``check_targets.py b0``) on the same copy also found these five nets and no
hold endpoint under 10 ps in either mode. On d80-4 it had counted 3,685 such
endpoints.

Rounds
------

Each round times both modes at SS and FF on parasitics that OpenROAD
extracted from the routes with sign-off's rules, repairs transitions and then
hold with 1 ps of margin, legalizes only the new and resized cells, and
reroutes the nets whose pins changed. The second round found nothing left.

.. list-table::
   :header-rows: 1

   * - Round
     - Hold endpoints failing (FF)
     - Worst hold FF (ps)
     - Pins over 90 ps (SS)
     - Worst setup SS (ps)
     - Instances touched
     - Nets rerouted
   * - 1, start
     - 0
     - +0.5
     - 8
     - +15.9
     - 1 added, 5 resized
     - 15
   * - 2, start
     - 0
     - +1.2
     - 0
     - +15.9
     - none
     - none
   * - end
     - 0
     - +1.2
     - 0
     - +15.9
     -
     -

The figures are the ECO's own, in both modes alike. The five resized cells
took a faster threshold flavour (``rebuffer2649`` and ``rebuffer37535``
INVx1 to SLVT, ``u_exit._03973_`` AO22x1 to SLVT, ``rebuffer42578`` BUFx2 to
SLVT, ``rebuffer1466`` BUFx2 to LVT), and one hold buffer (``hold62313``)
went before ``u_return.g_entry[0].data[29]$_DFF_P_/SI``, the one endpoint
within the margin. The router left no violation. The ECO's setup at SS reads 3 ps worse than sign-off's (15.9 against 19.0 ps),
and its hold at FF within 0.2 ps of it.

A first try padded hold without limiting the repair to the endpoints that
miss: with a 2 ps margin it added 3,026 hold buffers and resized 387 cells for
16 endpoints, 3,413 instances or 3.05%. The stage now pads only endpoints
that miss the margin, and a round stops before rerouting when it touches more
than 3%.

The B0 layout
-------------

``scripts/check_b0.py`` on the A0 and B0 DEFs and the ECO's final report::

    PASS  b0_touched             6 of 112028 A0 instances added, resized, moved or removed, 0.01% (limit 3%, aim 2%)
    PASS  slvt_share             7057 of 112011 cells SLVT, 6.3% (limit 28%); LVT 12481, RVT 92473
    PASS  hold_buffers           8464 cells named hold*, 688.6 of 16520.2 um2, 4.17% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 15.9 ps over func, shift

Sign-off on the B0 layout (``--only slack,electrical,frozen``), with the
frozen check's start on the A0 copy that the ECO started from::

    PASS  frozen       6 of 6 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 924 s
    PASS  slack        36 of 36 items passed, 929 s
    figures: period_ns=0.909 setup_slack_ns=0.019049 hold_slack_ns=0.001343

Frozen counts 1 cell added, 5 resized, none moved or removed and 16 nets
rerouted (the round took the wires off 15), with no change to ports, logic, pins, pin order, outline or the
clock tree. The worst transition at SS is now 89.9 ps (``hold54515/A``), and
the worst hold at FF is +1.3 ps, from ``reg_addr[2]``.

The whole stage took 6.5 minutes on 6 threads on a quiet machine: 1.8 for
the extraction of the A0 layout, 0.9 for round 1, 1.8 for its extraction, 0.6
for round 2, 0.6 for the final report and 0.9 to write the final database,
DEF and GDS. Under other load it took up to 8 minutes. Its seven runs gave the
same DEF, byte for byte.

Not checked
-----------

Only slack, electrical and frozen were run on the B0 layout. Equivalence with
the A0 RTL, routing, antennas, DRC, LVS, IR drop and the gate-level
simulations of B0 are still to run.

B0 on run c4
------------

``make b0`` on the closing A0 layout (run c4, and again on c5, whose cells and
signal wires are the same) started from 0 hold misses at B0's limits (worst
+3.0 ps at FF) and 12 pins over 90 ps at SS. Round 1 added 5 buffers and
resized 6 cells, rerouted 24 nets and left no routing violation; round 2 found
nothing to repair::

    round 1 routed   func_slow  hold     0 endpoints (worst   15.6 ps), slew   12 pins, setup worst    42.9 ps, 0 slew pins on clock nets
    round 1 routed   func_fast  hold     0 endpoints (worst    3.0 ps), slew    0 pins, setup worst   221.1 ps, 0 slew pins on clock nets
    round 1 touched 11 instances of 110535: added 5 resized 6 moved 0 removed 0
    round 2: nothing to repair

``make check-b0``::

    PASS  b0_touched             11 of 110535 A0 instances added, resized, moved or removed, 0.01% (limit 3%, aim 2%)
    PASS  slvt_share             11551 of 110522 cells SLVT, 10.5% (limit 28%); LVT 10029, RVT 88942
    PASS  hold_buffers           6161 cells named hold*, 492.7 of 16318.3 um2, 3.02% of the cell area (limit 7%)
    PASS  b0_setup               worst setup slack at SS 42.9 ps over func, shift (build/pfb_b0/eco/final.txt)

The whole sign-off run on this B0 layout is in ``runs/signoff-c4.rst``. The
B0 list is this short because the A0 margins were set from it: the A0 flow
repairs hold 5 ps past A0's uncertainty, which is B0's 10 ps, and sign-off at
B0's limits on the unchanged A0 found no hold miss (item "What B0 had to fix"
above). No picture of the B0 layout was made: with 11 cells changed, none
would show at the picture's scale.
