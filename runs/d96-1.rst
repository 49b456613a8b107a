d96-1: first full pass
======================

The first run of the whole flow on the full RTL, at ``WINDOW_DEPTH`` 96, the
plan's depth, with the outline from the plan's cell estimate (11,500 um2, a
283 x 203 um core). It reached GDS in 11 minutes with no router DRC violation
and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
   * - place
     - +3.2
     - 0
     - 
   * - cts
     - -45.2
     - -95
     - 18.2 / 5.9
   * - global route
     - -49.8
     - -130
     - 14.4 / 5.8
   * - final
     - -30.4
     - -41.2
     - 12.8 / 7.6

Synthesis gave 83,260 cells and 20,817 flip-flops, about 13,000 um2 of logic.
The window alone was 41,900 cells. Placement added about 34,600 rebuffering
cells and 1,900 slew buffers, and the final count was 128,484 standard cells,
78% of the core against the 66% target.

The two failing paths at the final stage both started at a port and ended at a
clock gate's enable::

    rst_n -> u_regs.u_static_gate          -30.4 ps
    mem_ret_valid -> u_return.u_arrival_gate  -10.8 ps

The gates are clocked about 257 ps before the mean flip-flop, so the 360 and
450 ps port budgets ran out. Both gates were removed in the RTL: the return
port's tag and data registers now load at every edge, and the static registers
take plain enables.

Not checked in this run: the sign-off command, IR drop, DRC and LVS decks,
power and equivalence of the final netlist.
