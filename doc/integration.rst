Maipo-PFB integration notes
===========================

``pfb`` is delivered as one flat hard block, 306.72 x 220.32 um, with its
eighteen SRAM macros inside. Its interfaces face their partners: the egress
scheduler on the west edge, the memory controller on the north edge, the cell
consumer on the east edge, and the register host, clocks, resets and scan on
the south edge. What the ports carry, cycle by cycle, is in the interface
document (Maipo-PFB interface), and why the block is built as it is, in the
specification (Maipo-PFB specification).

Outline and layers
------------------

The die is 306.72 x 220.32 um, with the long edges north and south. The core
sits 2.16 um inside it (302.4 x 216.0 um). The outline was frozen at RTL freeze
and is the same for A0 and B0.

Signals use M1 to M7 over the whole block, and M8 and M9 carry the top's power
mesh, which the block draws over itself. The top therefore routes no signal
across the block, and its own M8 and M9 straps must line up with the block's
(see Power).

Pins
----

Every signal pin is a 0.084 x 0.024 um shape, on M4 on the west and east edges
and on M5 on the north and south edges. The table gives each group's span
along its edge, from the die's south-west corner, in the d80-4 rebuild. Pins
were placed by the flow inside the regions that the layout scripts give each
interface, and they stay where they are for B0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - M4
     - ``dec_valid``, ``dec_data[63:0]``
     - 65
     - y 66.2 to 154.2
   * - north
     - M5
     - ``memN_valid``, ``memN_ready``, ``memN_addr[26:0]``, ``memN_tag[10:0]``,
       ``memN_refresh`` (N = 0 to 3)
     - 164
     - x 52.2 to 96.3
   * - north
     - M5
     - ``mem_ret_valid``, ``mem_ret_tag[10:0]``
     - 12
     - x 105.9 to 135.5
   * - north
     - M5
     - ``mem_ret_data[255:0]``
     - 256
     - x 140.4 to 196.0
   * - north
     - M5
     - ``mem_ret_data[511:256]``
     - 256
     - x 226.0 to 269.2
   * - east
     - M4
     - ``cell_valid``, ``cell_error``, ``cell_desc[63:0]``, ``cell_data[511:0]``
     - 578
     - y 0.8 to 208.0
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 77
     - x 0.8 to 105.3
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35
     - x 105.6 to 286.5

The two halves of the return data lie over the two pairs of buffer macro
columns that they feed. ``clk`` is at x 278.8 um and ``reg_clk`` at x 94.9 um.
The unused write data bits (``reg_wdata[31:14]``) are placed at both ends of the
register port's span.

Power
-----

The block has one supply, VDD and VSS. Its power pins are its M9 straps, which
run north to south over the whole core height, about 50 for each net. The grid below
them is the block's own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - east-west
     - 0.018
     - row
     - cell rails
   * - M5
     - north-south
     - 0.12
     - 5.4
     - straps, which also reach the macros' M4 supply bars
   * - M6
     - east-west
     - 0.288
     - 5.4
     - straps
   * - M7
     - north-south
     - 0.544
     - 10.8
     - straps
   * - M8
     - east-west
     - 2.0
     - 6.0
     - the top's mesh, drawn in the block
   * - M9
     - north-south
     - 2.0
     - 6.0
     - the top's mesh and the block's power pins

The pitch is that of one pair of straps, with 1 um between neighbours on M8 and
M9. On M9 the straps of one net stand every 6 um and those of the other 3 um
east of them (the routed DEF gives the exact centre lines).

The static IR drop figures of the block assume that the top's bumps land on
these M9 straps on a 40 um grid. Each grid point from x 20 to 300 um and y 20
to 180 um feeds the strap of each net nearest to it, 40 points a net. Each
macro is taken at its Liberty power from the sign-off power run (about 3.1 mW)
plus the specification's 3.5 mW for a 64x256 or 2 mW for a 256x64
(specification, Power grid). That counts the macros twice, 152.1 mW for the
whole block, so the drop is more pessimistic than the specification asks. The
limit of 2% per rail is the block's own drop.
The top's grid and bumps add their drop to it, so the top must share the
chip's IR budget out between its own grid and the block's, and feed the block
at least as well as this model does. The measured drop per rail is recorded in
the README and the run records.

For the chip's power budget, take 96.3 mW for the block, A0 or B0 alike. That
is 36.3 mW in the standard cells and 60 mW for the eighteen macros at the
specification's figures. The cell power comes from the sign-off power run on
the routed netlist with extracted parasitics, at the typical corner (TT,
0.7 V, 25 C). Its activity is that of the testbench's sustained workload (run
``test=workload``), simulated on the routed netlist with ``clk`` at 1.1 GHz
over the whole run of 18.6 us, with no glitches counted. The sign-off report's
own figure of 152.1 mW counts every macro twice and is not the block's power.
The run record Power by cell group gives the breakdown.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Scan shift
     - Drives
   * - ``clk``
     - ``clk``, south
     - 909 ps (1.1 GHz)
     - 10 ns
     - every register but the register port's front end, and the macros
   * - ``reg_clk``
     - ``reg_clk``, south
     - 10 ns (100 MHz)
     - 10 ns
     - the register port's front end and scan chain 15

The two clocks are asynchronous in both modes, and the top needs no phase
relation between them. The only crossing is the register port's four-phase
handshake through two-flop synchronizers inside the block (interface, Register
port handshake). Every clock net of A0, B0 and C0, the clock pins included, is
held to a 90 ps transition at every corner.

The block's clock trees are built inside it, and its Liberty views carry the
insertion delay. Port budgets count from the mean arrival of the clock at the
block's flip-flops, so the top balances its own registers at the block's
ports against that point.

Port budgets
------------

An input budget is the latest time after the clock edge at which the top may
deliver the input, and an output budget is the time that the top keeps for
itself before the next edge. All minimum delays are zero. Every input is
assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to see 5 fF,
and the transition limit on data nets is 120 ps for A0 and 90 ps for B0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 360
     -
   * - ``memN_ready``, ``mem_ret_valid``, ``mem_ret_tag``, ``mem_ret_data``
     - ``clk``
     - 450
     -
   * - ``memN_valid``, ``memN_addr``, ``memN_tag``, ``memN_refresh``
     - ``clk``
     -
     - 450
   * - ``cell_valid``, ``cell_error``, ``cell_desc``, ``cell_data``
     - ``clk``
     -
     - 360
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 360
     - 360
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 360
     - 360
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4,000
     - 4,000

In scan shift every port has 4 ns each way on its clock. The decision, memory
and cell ports are registered right at their pins, which leaves 480 ps inside
the block for the decision and cell ports and 390 ps for the memory ports
(specification, Timing budgets). The slack at the block's ports is recorded in
the README and the run records.

Resets
------

Both resets are active low and synchronous to their own clocks, so the top
must assert and release each one in its own clock domain. They are
independent, and either may be asserted alone at any time (interface, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is low
     - When it ends
   * - ``rst_n`` alone
     - Every ``memN_valid``, ``memN_refresh`` and ``cell_valid`` is low,
       decisions and returns are ignored, and no register access is carried
       out.
     - Every register and counter holds its reset value, so the block is
       disabled. The slot table, window and return queue are empty, and no
       request is presented for 1,024 edges. An access that was under way is
       carried out after the reset unless the core had answered it already,
       and is acknowledged once, so a write can take effect twice.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` and ``reg_rdata`` are low and the port takes no access. An
       access under way is abandoned, and a write may or may not have been
       carried out.
     - The port takes accesses again. Traffic on the other ports is not
       affected.

After a core reset the host must enable the block again through
``CONTROL.ENABLE``, after writing any static register it needs.

Memory controller
-----------------

The controller must keep these rules, each stated in the interface document or
the specification:

- Raise ``memN_ready`` within 512 cycles of ``memN_valid`` (interface, Request
  handshake). A request, once presented, stays unchanged until it is taken.
- Return every accepted request within 1,024 cycles of its transfer, at most
  one return a cycle, with the request's tag (interface, Read returns). The
  return port has no ready.
- Refresh channel N while ``memN_refresh`` is high. It may postpone its own
  refreshes (eight may be owed) to follow the block's gaps (interface, Refresh
  gap).
- Keep every other rule of the DDR4 SDRAM standard itself, interleave the
  enqueue side's writes, and hold requests back through ``memN_ready`` as it
  needs (interface, DRAM timing at the port).

After a core reset the block presents no request for 1,024 edges, and drops the
returns of requests taken before the reset (interface, Core reset), so the
controller needs no flush of its own. The 512-cycle and 1,024-cycle bounds
together keep tags from coming round again (interface, Where requests meet).
Data that is to arrive in time must come back sooner: with the
reset ``FETCH_GUARD`` of 32, within 27 cycles of the transfer (specification,
Fetch guard). A slower controller needs a larger guard and so a larger
``LATENCY``.

Scan
----

Every flip-flop is a scan flip-flop, in sixteen chains stitched in the layout
by location. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the
``reg_clk`` ones. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. In the
d80-4 rebuild the ``clk`` chains hold 1,376 or 1,377 flip-flops each and chain
15 holds 63, 20,710 in all. The flow's scan chain report lists every chain in
order.

In scan shift ``scan_en`` is high and both clocks run at 100 MHz. In functional
mode the top must hold ``scan_en`` low, since it also holds every clock gate
open. The ``SDFHx1`` flip-flops have only an inverted output, so a chain
inverts the pattern at each of them. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread, so a simulation of the top against the RTL sees no
chain.

RTL for simulation
------------------

Simulate the block with the patched RTL that ``make views`` puts into
``build/views/rtl``, not with ``rtl/``. The patch (``eco/four_state.patch``)
builds the slot table's one-hot masks as a decoded slot ANDed with its valid,
in place of the valid shifted by the slot number. In ``rtl/``, a slot number
that no reset sets is still unknown after reset (the return stage's chosen
slot before the first buffer write, a channel's tag before its first
request), and the shift by it makes every bit of its mask unknown, so a
four-state simulation sees ``cell_error`` and the error-cell and stale-return
counters go unknown in the first few hundred cycles. The patched RTL is the
same logic in two states: synthesis and both layouts read ``rtl/``, and the
patched RTL is proved equal to A0's final netlist by the equivalence check and
to A0's and B0's by the sign-off command's RTL check. The four-state check
(``make four-state``) runs it with traffic and two resets, and samples every
control output in every cycle.

For gate-level simulation, use B0's netlist. A0's netlist keeps the bank
timers' counters unknown from an unknown start, because they reset through a
clock gate whose enable is their own OR, and its ``memN_valid`` goes unknown
when the fetch hold ends, 1,024 cycles after reset. B0's reset ECO opens
those gates during the core reset, and its netlist passes the same check.

Views
-----

``make views`` writes the hand-off views of A0, B0 and C0 into
``build/views/``, one folder for each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with its macros
   * - LEF
     - an abstract of the outline, pins and blockages
   * - Liberty, functional
     - the block's timing at SS, TT and FF (``pfb_ss.lib``, ``pfb_tt.lib``,
       ``pfb_ff.lib``), written from the revision's functional SDC
   * - Liberty, scan shift
     - the same in scan shift (``pfb_shift_ss.lib``, ``pfb_shift_tt.lib``,
       ``pfb_shift_ff.lib``), written from the revision's scan shift SDC with
       ``scan_en`` left free
   * - Netlist
     - the routed Verilog netlist
   * - SPEF
     - the extracted parasitics, one file per corner
   * - SDC
     - the block's constraints, one file per mode (functional and scan shift)
   * - RTL
     - the patched RTL, in ``build/views/rtl`` (see RTL for simulation), and
       C0's own RTL in ``build/views/c0/rtl``
   * - Equivalence
     - ``equiv.txt`` beside each netlist: the equivalence check's verdict for
       A0 and C0, where C0's netlist is proved against C0's own RTL, and for
       B0 the sign-off command's RTL check of the last ``make signoff``

The top times scan shift with the scan shift models, and the functional mode
with the functional ones. Both sets are written without the SDC's driving
cells, so the top puts its own drivers on the ports. The models leave out the
clock uncertainty, and their delay arcs leave out the derate, so the top
applies both in its own SDC.

The scan shift SDC holds ``scan_en`` at 1, which would leave it out of a model.
The scan shift models are therefore written from a model SDC of each revision
(``pfb_shift_model.sdc``, ``pfb_b0_shift_model.sdc`` and
``pfb_c0_shift_model.sdc``). It reads the scan shift SDC, frees ``scan_en``,
gives it the same input delays against ``reg_clk`` as against ``clk``, and
declares the paths that it launches on one clock false at the other clock's
flip-flops. Besides the ``scan_in`` and ``scan_out`` arcs, the models then
carry the setup and hold of ``scan_en`` against both ``clk`` and ``reg_clk`` at
the 10 ns shift clocks, which the top needs to time the change between shift
and capture. The top should time ``scan_en`` against each clock in the same
way, and not as a crossing between them. The hold of ``scan_en`` against
``reg_clk`` is negative, because ``scan_en`` reaches those flip-flops through a
deeper buffer tree than the clock does. The SDC view stays the scan shift SDC
itself, and the functional models have no arc on ``scan_en``, since the
functional SDC holds it at 0.

The macros have a typical-only timing view, so every figure that rests on them
is an estimate.

A0 and B0
---------

B0 is an ECO script on the routed A0 database. It keeps the RTL, the macros,
the outline, the pins and their order and the clock tree as they are, so a top
floorplan made for A0 takes B0 unchanged. Besides repairing hold and
transitions, it lets the core reset open the bank timers' clock gates, which
changes no register's next state. Its GDS, netlist, parasitics and Liberty
differ, and the top must be timed again with them.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Setup uncertainty
     - 25 ps
     - 25 ps
   * - Maximum transition
     - 120 ps on data, 90 ps on clocks
     - 90 ps everywhere
   * - Database
     - the full flow from the RTL
     - A0's routed database after the ECO
   * - Instances touched
     -
     - at most 3% of A0's, with setup, the SLVT share and the hold buffer area
       still within their limits
   * - Bank timers' clock gates
     - enable is the counters' OR and ``accept_valid``
     - the core reset also opens them (a NAND with ``rst_n`` drives each
       enable), so the netlist resets in four-state simulation

The B0 dry run's count of instances to touch, and the state of B0, are
recorded in the README and the run records.

C0
--

C0 is a drop-in for A0 and B0. It has A0's die, the same LEF pins at the same
positions, layers and shapes, the same rows and the same M8 and M9 straps, so
the bump sites and the top's floorplan take it unchanged. The pin check of
``make check-c0`` compares its DEF with A0's on all of these. Its netlist
differs from A0's and B0's, so the top must be timed again with C0's views.

.. list-table::
   :header-rows: 1

   * - Item
     - B0
     - C0
   * - Hold uncertainty, maximum transition
     - 10 ps, 90 ps everywhere
     - the same, met by C0's own flow
   * - Standard-cell power at TT on the workload
     - 36.3 mW
     - 27.6 mW
   * - Block power for the chip's budget, macros at the specification's
       figures
     - 96.3 mW
     - 87.6 mW
   * - Database
     - A0's routed database after the ECO
     - the full flow from C0's RTL
   * - RTL for simulation
     - ``build/views/rtl`` (the patched RTL)
     - ``build/views/c0/rtl`` (C0's RTL)

For the chip's power budget, take 87.6 mW for C0: 27.6 mW in the standard
cells, from the sign-off power run of C0 (run record c0), and 60 mW for the
macros. C0's standard cells miss their own bound of 26.83 mW by 0.8 mW, which
C0's sign-off lists as pending.

C0's Liberty views are written by the same rules from C0's own layout, with
the same ports and the same kinds of arcs. Their delays, setup and hold
figures, pin capacitances and leakage come from C0's netlist and tree, which
are new, so they were not compared with A0's figure by figure. Take every
figure from C0's own views, and none from A0's or B0's.
