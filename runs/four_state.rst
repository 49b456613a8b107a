Four-state traffic check
========================

The four-state check simulates the block from an unknown start and fails when
a control output is sampled unknown after a reset has been released. It
replaces the reset check, which sampled an idle block for 400 edges and so
never left the fetch hold of 1,024 edges after the reset. The check is
``scripts/four_state_sim.py`` with the fixed testbench
``tb/pfb_four_state_tb.sv``. The same testbench runs on the RTL (with the macro
models and the kit's model of the clock gate cell) and on a final netlist with
the kit's cell models, in the simulator with timing checks off.

What it drives and samples
--------------------------

Both resets are held for 64 edges, then released. The first epoch runs at the
reset values (``LATENCY`` 480). The register host reads ``ID``, writes
``CONTROL.ENABLE``, reads all 23 readable registers (``ID``, ``CONTROL``,
``STATUS``, the eight static registers and the twelve counters) and then keeps
reading until the core reset, so that the reset meets an access under way.
Decisions are offered every third edge from t0 + 20 to t0 + 520, every second
edge up to t0 + 1400 and every fourth edge after that. Those taken before
t0 + 544 leave before any request can rise, as error cells. The channels rotate
and the bank walks all sixteen, so every channel transfers, the window fills
and the fetch guard drops entries.

The controller model answers the block's own transfers. ``memN_ready`` is low
at the edges where (edge + 5N) mod 7 or (edge + 3N) mod 11 is zero, and on all
channels for the 40 edges before the core reset. Every third transfer is never
answered, the others come back 20 to 72 edges later, and every seventh
answered one comes back twice. Three returns at t0 + 700 carry tags of present
slots that were never requested, which the block drops as stale (interface,
The check).

The core reset comes at t0 + 2300 and lasts 24 edges, with requests waiting,
returns in flight and decisions still offered. In the second epoch the host
writes ``LATENCY`` 256, ``T_REFI`` 1200 and ``T_RFC`` 100 while the block is
idle, so that every channel's refresh gap falls inside the run, then enables
the block and reads every register twice, the second time after the last cell
has left. Decisions run from t0 + 40 to t0 + 1800 and stale returns come at
t0 + 900. ``scan_en`` and ``scan_in`` stay low.

Every ``clk`` falling edge from t0 on samples ``mem0_valid`` to
``mem3_valid``, ``mem0_refresh`` to ``mem3_refresh``, ``cell_valid`` and
``cell_error``. Every ``reg_clk`` falling edge after the port reset samples
``reg_ack``, and ``reg_rdata`` while ``reg_ack`` is high. Samples taken in the
core reset after its first active edge are counted apart. A run is 7,154 edges,
7,090 core samples, 643 register samples and two core resets.

A run also fails when the traffic falls short. Each epoch needs cells before
and after the first return, error cells and cells with data, a transfer on
every channel, answered, unanswered and never requested returns, and 23
register reads, and the second epoch a refresh gap on every channel. A
time-out, a crash, a missing input or a report line that does not parse fails
too.

Results
-------

The runs below are of 2026-12-20 and 2026-12-21, on the A0 and B0 layouts of
run c5 and on B0 after its reset ECO. The RTL runs took 1.3 s each and the
netlist runs 34 s each, two side by side at four simulator threads.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Design
     - Run
     - Result
     - First unknown samples
   * - Released RTL
     - ``make four-state-released``
     - fails, as expected
     - ``cell_error`` at edge t0 + 606 (609.939 ns, first epoch, fetch hold),
       182 samples. ``reg_rdata`` at edge t0 + 1391 (1323.300 ns), reading
       ``CNT_ERROR_CELLS``, 4 samples.
   * - Patched RTL (``build/rtl_eco``)
     - ``make four-state-rtl``
     - passes
     - none: 7,090 core and 643 register samples, two resets
   * - A0 final netlist
     - ``make four-state-a0``
     - fails (a listed miss, so the target expects it)
     - ``mem0_valid`` to ``mem3_valid`` at edge t0 + 1024 (989.901 ns),
       17,807 samples. ``reg_rdata`` at edge t0 + 1479 (1403.300 ns),
       26 samples.
   * - B0 final netlist of run c5
     - ``make four-state-b0``
     - failed
     - the same samples as A0
   * - B0 final netlist after the reset ECO
     - ``make four-state-b0``
     - passes
     - none, with the same traffic figures as the patched RTL

No run showed an unknown sample of its own in the core reset. The released
RTL is unknown in the first epoch alone, and the second epoch is clean.

Released RTL
------------

The cells whose ``cell_error`` is unknown are those taken from t0 + 126, the
first decision after the enable, to t0 + 698 that were not filled. They leave
from t0 + 606 to t0 + 1178, and 50 of them leave after t0 + 1047, the earliest
edge at which the first answered return (sampled at t0 + 1045) can be written.
At t0 + 700 the first return of the run loads the return stage's chosen slot,
and from then on every slot taken is clean. Two unknown sources reach control outputs, both masks built as
a valid shifted by a slot number.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Register without reset
     - Path to a control output
     - First unknown sample
   * - ``pfb_return.chosen_slot``, loaded only when a return is chosen
     - ``fill_slot`` shifts ``fill_valid`` into ``fill_hit`` in
       ``pfb_slots``, so every bit of ``fill_hit`` is unknown while
       ``fill_valid`` is low. ``filled`` goes unknown for every slot not taken
       at that edge, and reaches ``cell_error`` through ``exit_filled`` and
       ``leave_error``, ``cell_data`` through ``data_select``, and the
       ``CNT_ERROR_CELLS`` counter through ``ev_error_cell``. A return for such
       a slot gets an unknown check, which makes ``CNT_RET_STALE`` unknown.
     - ``cell_error`` at t0 + 606. ``reg_rdata`` at t0 + 1391
       (``CNT_ERROR_CELLS``), and at t0 + 2007 (``CNT_RET_STALE``).
   * - ``pfb_req_port.mem_tag`` (``accept_tag``), loaded with each request
     - ``accept_tag`` shifts ``accept_ok`` into ``request_hit``, so
       ``requested`` is unknown for every slot until all four channels have
       loaded a request (t0 + 1024 here). A return for a present slot that was
       never requested gets an unknown check, and ``ev_ret_stale_count`` makes
       ``CNT_RET_STALE`` unknown until the next core reset.
     - With ``fill_hit`` mended alone, ``reg_rdata`` at t0 + 2007 (1883.300
       ns), reading ``CNT_RET_STALE``, from the stale returns at t0 + 700. No
       core output.

In the RTL an ``if`` with an unknown condition takes its ``else`` branch, so
the return queue's ``entry_valid`` stays known when a check is unknown. A
netlist would pass the unknown on, but the netlists have no shifted masks.

The other masks of the same kind show nothing in the check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mask
     - Why no unknown leaves it
   * - ``take_hit`` (``take_slot``)
     - ``take_slot`` loads the stamp at every edge and is known from the
       second reset edge.
   * - ``clear_hit`` (``clear_slot``)
     - ``exit_slot`` follows ``lookup_slot``, which is computed at every edge
       from registers with reset, and is known from the third reset edge.
   * - ``next_bank`` in ``pfb_return``
     - ``next_slot`` comes from ``arrival_tag``, loaded from the port at every
       edge, and from queue slots masked by ``stay_pick``.
   * - ``restart_bank``, ``restart_group`` in ``pfb_bank_timers``
     - Unknown until the channel's first load of ``mem_addr`` (t0 + 1025
       here), but ``accept_valid`` masks them in ``bank_load`` and
       ``group_load``.
   * - ``insert_channel`` in ``pfb_window``
     - ``take_data`` loads ``dec_data`` at every edge, and the testbench
       drives it known at all times.

Every other register without reset that control logic reads is either loaded
at every edge from known values or read only under a qualifier with reset:
``lap``, ``requested`` and ``filled`` (cleared by the take, read for present
slots), ``horizon``, ``arrival_tag``, ``older`` and the queue entries (read
for valid entries), ``chosen_bank`` (masked by ``write_valid``),
``lookup_slot``, ``exit_slot`` and ``exit_filled`` (masked by
``exit_present``), the intake's ``take_*``, ``read_row`` in the buffer,
``held_slot`` and the ring's macro pins, the window's deadline, entry, matrix,
``candidate`` and ``grant`` registers, the timers' reload and phase registers,
and the register port's payload, read data and synchronizers. None of them
showed an unknown at an output in the check.

Netlists
--------

In both netlists ``memN_valid`` goes unknown at the first edge at which a
request may rise, and no transfer happens in the whole run, so the traffic
shortfalls follow. The reads of ``STATUS`` and of ``CNT_WINDOW_FULL`` to
``CNT_LATE_ACCEPTS`` return unknown data. ``cell_error`` is never unknown.

::

    UNKNOWN mem0_valid: first at 989.901 ns, edge 1089 (epoch 1, t0 + 1024), first epoch, requests and returns; 4130 unknown samples
    UNKNOWN reg_rdata: first at 1403.300 ns, edge 1544 (epoch 1, t0 + 1479), first epoch, requests and returns; 26 unknown samples
    FOUR STATE FAIL: 17833 unknown samples on 5 outputs (0 of them in the core reset), 14 traffic shortfalls, 0 other problems, in 7090 core and 643 register samples

We traced the unknown back through a dump of the A0 run from t0 + 1012: from
``mem_valid`` to the window's ``grant_valid``, to ``channel_open`` of each
channel's bank timers, to the timer counters ``rc_count``, ``rrd_l_count``,
``rrd_s_count`` and ``faw_count``. These have a synchronous reset but are
clocked through ``u_timer_gate``, whose enable is ``timers_active |
accept_valid``, and ``timers_active`` is the OR of the counters. From an
unknown start the enable is unknown, the gated clock toggles between 0 and X,
and the kit's flip-flop model keeps X on such an edge, so the counters never
take their reset value. ``fetch_hold`` hides them until the hold ends at t0 + 1021. The RTL
passes because ``always_ff`` takes a change from 0 to X on its clock as a
rising edge.

In silicon the counters either start at zero or keep their clock running until
the reset clears them, so the block itself works. The netlist check cannot
pass until the gate also opens during the reset, as the counter gates in
``pfb_regs`` do with ``~rst_n``. We first checked that on copies of both final
netlists with an inverter and an OR2 in front of each of the four timer gates'
enables: both passed, with the same traffic figures as the patched RTL (394
error cells and 243 cells with data in the first epoch).

Fixes
-----

The RTL fix is the patch ``eco/four_state.patch``, which ``make rtl-eco``
applies to a copy of ``rtl/`` in ``build/rtl_eco``. In ``pfb_slots`` each
one-hot mask becomes the decoded slot ANDed with its valid (``take_hit``,
``fill_hit`` and ``request_hit``), and ``clear_hit`` the decoded slot. In
two-state logic that is the same function, so synthesis and both layouts keep
reading ``rtl/``. Gating ``fill_hit`` and ``request_hit`` is what the check
needs, and each alone leaves the other source's unknown. ``take_hit`` and
``clear_hit`` are written the same way for a uniform table, although their slot
numbers are known from the reset on.

The timer gates can only be fixed in the netlist, because the RTL takes the
gated clock's change from 0 to X as an edge. The fix is an ECO on B0's routed
database (``eco/four_state.tcl``, run before the hold and transition rounds
of ``make b0``). The gate that drives each of the four enables, an inverter in
three channels and a NAND2 in channel 0, becomes a NAND2 or NAND3 with a
``rst_n`` net as its last input, so the enable becomes ``enable | !rst_n``.
The script places the new gate by the old one's site and reroutes the 12
nets that changed. The next state of every counter is the same, since the
gate only ever closes with all the counters at zero. The rounds then found no
hold or transition miss that the ECO had caused, and repaired the same 5
added and 6 resized instances as before. B0 now has 19 of A0's 110,535
instances added, resized or removed (9 added, 6 resized, 4 removed), 0.02%
against 3%.

Which ``rst_n`` net each gate takes decides the new path's timing. The first
version of the script took the net of ``rst_n``'s own polarity whose driver
was nearest. In its whole sign-off the path to channel 2's gate became B0's
worst setup path at SS in the functional mode, +9.5 ps (+8.1 ps in the ECO's
own report, +43.0 ps before the ECO): ``rst_n`` arrives at 764 ps, and 14
levels of the repaired reset tree took it to 1,034 ps at the chosen net, while
the gate's latch is clocked early in the tree. Channel 1's gate had +43.3 ps.
The script now times the A0 layout at SS in the functional mode (A0's
extracted parasitics, B0's constraints) and takes, for each gate, the net
with the least arrival at its driver plus 2 ps per um from the gate to the
net's nearest pin, among the nets within 20 um. The wire cost is set high so
that a far net is taken only for a large gain. The nets taken arrive at 492
to 543 ps in that timing, against 548 to 631 ps for the nets taken before:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net taken, arrival at its driver, distance
     - Net taken before (driver nearest), its arrival
     - Sign-off setup slack at SS
   * - channel 0
     - ``net15067``, 492.4 ps, 7.8 um
     - ``net42285``, 547.7 ps
     - +130.7 ps
   * - channel 1
     - ``net51524``, 521.9 ps, 18.5 um
     - ``net15072``, 594.9 ps
     - +111.3 ps (was +43.3 ps)
   * - channel 2
     - ``net51527``, 542.7 ps, 5.6 um
     - ``net42477``, 631.0 ps
     - +91.9 ps (was +9.5 ps)
   * - channel 3
     - ``net15067``, 492.6 ps, 5.5 um
     - ``net51376``, 574.0 ps
     - +142.9 ps

In the whole sign-off of the rebuilt B0 (2026-12-21) every check passed and
the worst setup slack at SS is +43.0 ps again, on A0's own worst path. The
earlier nets now carry one more load each, so the worst path from ``rst_n``
to a register is +44.6 ps at SS (``u_slots.present[149]``; +52.6 ps in A0),
and setup at TT and FF is +163.1 and +219.0 ps (c5's B0: +167.0 and
+221.7 ps). Hold is unchanged; the four gates' hold slack is +197 to
+234 ps at SS. The four-state check passes on the rebuilt netlist, with the
same traffic figures as before.

The RTL was left without the timer gate change. Written into the patched RTL
(``enable | !rst_n``), it made the equivalence checker's proof against A0's netlist end with
no answer, while the patch without it is proved equal to A0 in 31 s.

.. code-block:: diff

    --- a/rtl/pfb_slots.sv
    +++ b/rtl/pfb_slots.sv
    @@ -99,12 +99,12 @@
     
       assign take_hit  = {511'd0, take} << take_slot;
       assign clear_hit = {511'd0, 1'b1} << clear_slot;
    -  assign fill_hit  = {511'd0, fill_valid} << fill_slot;
    +  assign fill_hit  = {512{fill_valid}} & (512'd1 << fill_slot);
     
       always_comb begin
         request_hit = '0;
         for (int k = 0; k < 4; k++) begin
    -      request_hit = request_hit | ({511'd0, accept_ok[k]} << accept_tag[k][8:0]);
    +      request_hit = request_hit | ({512{accept_ok[k]}} & (512'd1 << accept_tag[k][8:0]));
         end
       end
     

Equivalence
-----------

The equivalence checker proves the patched RTL equal to A0's final netlist,
with ``scan_en`` held at 0 and the scan outputs taken off (``make equiv``,
31 s). On B0's netlist after the reset ECO it gives no answer: it finds no
relation between the registers, and the four timer clock gates stay
undecided, since their enables differ from the RTL's while ``rst_n`` is low,
and the counters agree only because the gates close with the counters at
zero. Seven jobs were run, each ending with no answer after 8 to 32
minutes: on the first ECO's netlist, the project's job, and the reset named
with registers that no reset sets left free, against the patched RTL with and
without the timer gate change; then, with the library's clock gates read as
enables, that alone and with the reset named (first ECO's netlist), and with
the reset named and the free registers in both of the checker's reset-based
modes (rebuilt netlist). Their settings are listed in ``tools/README.rst``.
``make equiv-b0`` therefore fails, and it stays out of CI and ``make signoff`` as a listed miss.

The sign-off command's checks stand in for it: on B0's netlist its ``rtl``
check proved all 771 outputs and 20,710 registers' next states equal to the
patched RTL, its ``equiv`` check proved the netlist equal to the synthesized
one, and its ``frozen`` check passed with the 624 counter registers excepted
from the frozen logic. The A0 sign-off's ``rtl`` check passes on the patched
RTL too.

What was not run or checked
---------------------------

- The equivalence checker on B0's netlist, as above.
- The reset net pick's cost leaves out the load that the new gate adds to the
  chosen net's other sinks. The worst path from ``rst_n`` to a register lost
  8 ps at SS (+52.6 to +44.6 ps), still above A0's worst path (+43.0 ps). No
  other weighting or radius was tried.
- ``make check-inputs`` as a whole. Its four-state case (the driver of
  ``cell_valid`` cut) was run alone and failed as expected with ``UNKNOWN
  cell_valid``.
- A register port reset during traffic, a disable during traffic and
  ``LATENCY`` values other than 480 and 256.
- ``cell_desc`` and ``cell_data`` are not sampled. In the released RTL
  ``cell_data`` is unknown with ``cell_error``.
