Maipo-PFB specification
=======================

Maipo-PFB is the lookahead prefetch buffer of one egress slice of a 200G
line-card traffic manager. The egress scheduler hands it at most one dequeue
decision per cycle. While the decision waits in a delay ring for exactly
``LATENCY`` cycles, the block fetches the decision's 64-byte cell from one of
four DDR4-3200 channels into an on-chip buffer, and then sends the cell out of
the east edge, whether or not the data came back in time. The block is one flat
level, ``pfb``, in ASAP7 at 1.1 GHz (909 ps).

What is seen at the ports and registers, cycle by cycle, is in the interface
document (Maipo-PFB interface). This document explains how the block does it,
and derives its sizes, budgets and margins.

Data flow
---------

A decision enters at the west edge and is registered at once. It gets a slot
number, which is simply the low nine bits of a free-running cycle count, so a
slot number is also a time stamp. The intake writes the decision word into the
lookahead ring at its slot, marks the slot present in the slot table, and
places the cell's address and tag into the fetch window.

Each cycle, each of the four channels picks its oldest eligible window entry.
Eligibility combines the entry's DRAM bank timing (tRC, tRRD_L, tRRD_S and
tFAW, all counted in core clocks), the channel's refresh gap, and the fetch
guard, which gives up on an entry whose exit is too close for a fetch to come
back in time. The pick is registered as a one-hot grant, and in the next cycle
the granted entry's address and tag move to the channel's request register at
the north edge.

The controller returns the cell as 512 bits with its tag. The return is
registered at the north edge, checked against the slot table, queued, and
written into the prefetch buffer at its slot. The exit reads the ring and the
buffer at the slot whose time has come and drives the cell out of the east
edge. A present decision whose slot was never filled leaves with
``cell_error`` set.

As an example, with ``LATENCY`` at 480, a decision taken at edge 1000 on
channel 2, bank group 1, bank 3 may be picked at cycle 1001 if that bank has
been idle for ``T_RC`` cycles. Its request is at the port from edge 1003. If
the controller takes it at edge 1004 and returns the data at edge 1060, the
data is written at edge 1062 and the cell leaves at edge 1480 with
``cell_error`` low.

Units
-----

Each unit is one module. The top, ``pfb``, only connects them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Content
   * - ``pfb_intake``
     - West-edge input register, the slot and lap count, and the insertion
       into ring, slot table and window.
   * - ``pfb_ring``
     - Two ``fakeram_256x64`` macros through ``pfb_sram_256x64``. Even slots
       live in one macro and odd slots in the other, at row ``slot[8:1]``.
   * - ``pfb_slots``
     - 512 entries of present, lap, requested and filled, in flip-flops.
   * - ``pfb_window``
     - ``WINDOW_DEPTH`` entries, a row of age registers per entry, the
       registered candidate flags, four pickers and the one-hot grant
       registers. The RTL takes any depth, the requirements accept 48 to 112,
       and the frozen design has 80.
   * - ``pfb_bank_timers``
     - One per channel: sixteen tRC timers, four tRRD_L timers, one tRRD_S
       timer, four tFAW timers and the refresh phase.
   * - ``pfb_req_port``
     - One per channel: the north-edge request register with valid and ready.
   * - ``pfb_return``
     - North-edge return register, the eight-entry return queue and the
       buffer write.
   * - ``pfb_buffer``
     - Sixteen ``fakeram7_64x256`` macros through ``pfb_sram_64x256``, as
       eight banks of two (bits 255:0 and 511:256). Slot *s* lives in bank
       ``s[2:0]`` at row ``s[8:3]``.
   * - ``pfb_exit``
     - The exit pointer, the ring and buffer reads, the eight-bank read mux and
       the east-edge output register.
   * - ``pfb_reg_cdc``
     - The ``reg_clk`` front end of the register port and its crossing.
   * - ``pfb_regs``
     - Configuration, status and counters, all in the ``clk`` domain.
   * - ``pfb_sram_*``, ``pfb_clock_gate``, ``pfb_sync``
     - Wrappers. Only these name kit cells or macros.

Pipeline
~~~~~~~~

Edges are counted from the edge *t* at which a decision is registered at the
west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - *t*
     - decision registered, slot and lap assigned
   * - *t* + 1
     - slot table entry and window entry written
   * - *t* + 2 or *t* + 3
     - ring written (see below)
   * - *k*, *k* + 1
     - pick in cycle *k* (from edge *k* to *k* + 1), grant registered at *k* + 1
   * - *k* + 2
     - request register loaded, ``memN_valid`` high
   * - *a* >= *k* + 3
     - transfer (``memN_ready`` high); requested set at *a* + 1
   * - *r*
     - return registered at the north edge
   * - *r* + 1
     - checked and queued
   * - *w* >= *r* + 2
     - written into the buffer, filled set
   * - *t* + L - 1
     - exit read of ring and buffer
   * - *t* + L
     - cell on the east-edge output register

The ring macros are single-port. The exit reads one slot and the intake writes
one slot at every edge. The exit's read lead is one edge (the macro address is
registered at *t* + L - 2), and a decision is written at *t* + 2 when L is even
and at *t* + 3 when L is odd, through a 64-bit holding register. Either way the
write falls in the other macro from the exit read of the same edge. LATENCY 256
and 257 exercise the two cases.

Scheduler
---------

Window and pick
~~~~~~~~~~~~~~~

Each window entry keeps its address, tag, a one-hot channel and an expired
flag in registers, and a registered candidate flag: valid, not expired, and its
bank open, looked up a cycle ahead from the bank timers' next state. Each entry
also has a row of age registers that marks every older entry of its own
channel; an insertion loads the new entry's row and clears its column in the
others. The pick for an entry is then the AND of its candidate flag, its
channel's readiness and the absence of any marked entry that is also a
candidate, and it is registered as the grant. The loop from the candidate
registers to the grant registers is one cycle, as the requirements fix it. The
candidate flags are kept in four copies, one per quarter of the rows, to cut
their fanout.

A channel is closed while its grant is in flight, while its request waits at
the port, and in the cycle after a transfer. The transfer restarts the bank,
group and tFAW timers of its channel, and the candidate flags follow the
timers' next state, so the spacing rules hold between transfers whatever
``memN_ready`` does (review findings R1 and R8). The grant itself charges no
timer, because the channel stays closed until after the transfer.

A chosen entry makes its channel, and so its bank, ineligible in the next
cycle. With ``memN_ready`` always high a channel transfers at most once every
four edges, so ``T_RRD_S`` values below 4 never bind.

Fetch guard
~~~~~~~~~~~

An entry whose request could no longer reach the port by edge *t* + L -
``FETCH_GUARD`` is marked expired. Each cycle the window computes one deadline
slot from the slot count, ``LATENCY`` and ``FETCH_GUARD``, and the entry whose
slot equals it is marked. Since slots are time stamps, at most one entry
expires per cycle. An expired entry is removed and counted, unless it is in the
grant register, in which case it is fetched (review finding R7).

``FETCH_GUARD`` must cover the controller's read round trip plus four cycles of
the block's own pipeline, since a return must be sampled by edge *t* + L - 4.
Its reset value, 32, suits a controller that answers within 27 cycles of the
transfer. A slower controller needs a larger guard and so a larger LATENCY.

Throughput
~~~~~~~~~~

With x8 devices the DDR4-3200 tFAW of 21 ns is 24 core clocks, so one channel
opens at most four rows every 24 cycles, and four channels open 16 rows in 24
cycles, or one every 1.5 cycles. tRC (51) keeps a bank busy for 51 cycles, so a
channel needs requests for at least 51 / 6 = 8.5 different banks in flight to
keep up with tFAW. With decisions spread evenly over 64 banks and the 80 window
entries of the frozen ``WINDOW_DEPTH``, each channel sees about 20 entries over
its 16 banks. Refresh closes each channel for about 440 cycles in 8,580 (5%).
The block alone can therefore reach about 1.6 cycles per fetch, below the
requirement of one fetch every three cycles. The controller's writes take their
share by holding ``memN_ready`` low.

The testbench measures the figure with the memory always ready, over two
refresh intervals, in its sustained workload (banks in strict turn) and its
random spread (banks drawn at random). At 48 entries, the smallest depth that
the requirements accept, they ask for one fetch every four cycles. Each channel
then sees about 12 entries, still more than the 8.5 banks that tFAW needs.
The workload's figure depends on how its strict turn of banks lines up with
each channel's restart after a refresh gap, so a schedule moved by one edge
can shift it by a third. The random spread has no such alignment and is the
figure to compare designs by.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Required (cycles per fetch)
     - Workload
     - Random spread, seed 7
     - Run
   * - 80
     - at most 3.0
     - 2.047
     - 1.680
     - depth80
   * - 48
     - at most 4.0
     - 2.244
     - 1.788
     - depth48

Refresh gap
~~~~~~~~~~~

Each channel has a refresh phase, which counts the edges at which the block is
enabled, modulo ``T_REFI``, and is held while it is disabled. The gap is phases
0 to ``T_RFC`` - 1, and ``memN_refresh`` is high in it. After a core reset, or a
taken write to ``T_REFI`` or ``T_RFC``, the phase restarts at the next enable
edge from

  S = (T_RFC + (3 - N) x floor(T_REFI / 4)) mod T_REFI

A start phase inside the gap other than 0 counts as outside it, so the first
gap is always whole. It starts X = (T_REFI - S) mod T_REFI enabled edges after
the enable edge, or at that edge itself when X is 0. With the reset values the
first gaps of channels 0 to 3 start 1,760, 3,905, 6,050 and 8,195 edges after
the enable.

Let *g* be the first edge of a gap. ``memN_refresh`` is high at edges *g* to
*g* + ``T_RFC`` - 1, and the channel picks nothing in cycles *g* - ``T_RC`` - 2
to *g* + ``T_RFC`` - 2. The last pick before the gap, in cycle *g* - ``T_RC`` -
3, transfers at edge *g* - ``T_RC`` at the earliest, so with ``memN_ready`` high
no row is opened within tRC of the refresh. The first pick after it, in cycle
*g* + ``T_RFC`` - 1, raises its request at edge *g* + ``T_RFC`` + 1, the
second edge after the gap. A pick one cycle earlier could transfer while a
disable at the next edge holds the gap's last edge back until the next enable,
which can come less than ``T_RC`` edges later. The channel is therefore closed
to picks for ``T_RC`` + ``T_RFC`` + 1 = 437 cycles in every 8,580. The four
gaps are a quarter interval (2,145 cycles) apart, so at most one channel is
closed at a time.

Picks stop and resume by the phase, so while the block is disabled a channel
whose held phase lies in its closure stays closed. A disable inside a gap drops
``memN_refresh`` at once, and the gap goes on for its remaining edges from the
next enable edge. Until then the channel picks nothing, even with its phase
held at the gap's last phase.

Loss-free latency
~~~~~~~~~~~~~~~~~

A decision that arrives once its channel has stopped picking can be picked
only after the gap, ``T_RC`` + ``T_RFC`` + 1 cycles after the stop, and it must
be picked by cycle *t* + L - ``FETCH_GUARD`` - 2. Such a decision is not lost
to refresh when

  L >= T_RC + T_RFC + FETCH_GUARD + 4

which with the reset values is 51 + 385 + 32 + 4 = 472, within the 480 maximum,
as long as no older entry of its channel and no entry for its own bank waits
through the gap with it. A decision that arrives earlier but cannot be picked
before the stop waits through the gap with an earlier deadline, and can be lost
at any LATENCY. It is held back when its bank is within ``T_RC`` of an earlier
transfer, when ``T_RRD_S``, ``T_RRD_L`` or ``T_FAW`` holds the channel, or when
the channel picks an older entry. For example, with the reset values and
LATENCY 480, take a decision 64 cycles before the gap for a bank that
transferred 96 cycles before it. It could be picked from 48 cycles before the
gap, but the channel stops 53 cycles before it. Its last pick cycle is 382
cycles into the gap, two cycles before the channel picks again, so it leaves
as an error cell although it is alone on its channel. Entries that wait together can also be lost at any
LATENCY, because after the gap the channel picks at most once every four
cycles, four times per ``T_FAW`` and once per bank per ``T_RC``. For example,
two decisions for one bank that both wait through the closure transfer at least
``T_RC`` edges apart after it, so the younger is lost when its last possible
transfer edge comes less than ``T_RC`` after the older's transfer.

Below 472, in each refresh interval, the decisions of the refreshing channel
that arrive during the first D = T_RC + T_RFC + FETCH_GUARD + 4 - L cycles of
its closure miss their fetch and leave as error cells, and others may be lost
as above. At LATENCY 256, D is 216 cycles, so with decisions spread evenly over
the channels at least 216 / 4 = 54 error cells per channel gap, or at least 216
per 8,580 decisions (2.5%) at one decision per cycle. These figures count only
the loss to refresh, with an offered load that the channels can otherwise
fetch. The fine-granularity refresh mode of the DDR4 SDRAM standard (tRFC4 of
160 ns, 176 cycles, and tREFI of 1.95 us, 2,145 cycles) brings the latency from
which a decision that arrives in the closure is not lost down to 263. Decisions
held back before the stop are lost there the same way, for example under one
decision in three spread evenly over the 64 banks.

The controller refreshes in the block's gap and may postpone up to eight of its
own refreshes to follow it, so it can fall in with the block's schedule after
any reset or enable.

Return path
-----------

The return path follows the order in the interface document (Read returns). Its
write path starts at the queue's registers: the oldest entry that is not in the
exit's bank is chosen, its slot and data are muxed, and they drive the macros'
address, write enable and write data. The check itself is kept incremental: an
arrival is checked against the slot table in the cycle after its input
register, and each queued entry's pass bit is cleared by the exit read of its
slot and by a write to its slot. A queued entry therefore passes the check of
the current edge without a 512-way lookup in the write path.

Queue depth
~~~~~~~~~~~

One return can arrive at every edge and the queue writes one at every edge,
except when every queued return is in the exit's bank. The exit visits each
bank once in eight edges, so a run of returns all to one bank, one per edge,
grows the queue by one entry every eight edges. With eight entries the first
return dropped is the 58th to the 65th of such a run, depending on where the
run starts against the exit read (by the rules of the interface document,
Queue order, cycle by cycle, and shown by the protocol model at three
entries). Returns that alternate over two or more banks, step by two, or are
spread evenly over them stay below eight entries, but some legal orders over
two banks fill the queue. The controller merges four channels onto one return
port, so runs of one per edge do occur, but 58 returns in a row to one of the
eight banks do not, since they would need 58 decisions that are eight cycles
apart to be fetched together.

Register port
-------------

The ``reg_clk`` front end captures the request's write flag, address and data
in its own registers, and raises a request level that crosses into ``clk``
through a two-stage synchronizer. The ``clk`` side carries out the access once,
loads its read data register and raises an acknowledge level, which crosses
back. The front end then copies the read data into the ``reg_rdata`` register
and raises ``reg_ack``. The read data register is not reset and only changes at
the start of an access, so it is steady whenever the acknowledge is seen.

A core reset clears the ``clk`` side's acknowledge. To stop the front end from
mistaking that for the end of an access, the ``clk`` side comes out of reset
with a flag set that it clears only once it sees the synchronized request low,
and it serves nothing while the flag is set. The flag crosses to ``reg_clk``.
The front end repeats an access that was not answered, and starts a new one only
when both the flag and the acknowledge are low.

Clocks and resets
-----------------

``clk`` enters at the south edge and drives one tree. The buffer and ring
macros hang on it through an early tap (see Early macro clock). ``reg_clk``
drives only the register port's front end. Both resets are synchronous, since
the ASAP7 scan flip-flops have no asynchronous reset. Registers that only carry
data have no reset.

Clock gates (``ICGx1``, with ``scan_en`` on the test enable) gate each window
entry, each return queue entry, the configuration registers and the counters.

Early macro clock
~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at their inputs, 55 ps with the 10% derate of
their typical-only view, and B0 adds 10 ps of hold uncertainty. A path from a
flip-flop to a macro input at FF is about 20 ps, so the macro clock must arrive
about 45 ps before the flip-flops' at FF. We build that as a tap on the tree
that reaches the macros early, and not with delay cells, because the 4,200
macro inputs at five delay buffers each would break the 7% hold-buffer limit.
The same tap is about 80 ps early at SS, which every path into a macro loses
and every path out of one gains.

Timing budgets
--------------

At SS a stage has 909 ps less 25 ps of setup uncertainty, less 5% derate, about
840 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Content
     - Budget at SS
   * - Pick loop
     - flag registers, eligibility, age matrix AND, grant registers
     - 840 ps
   * - Buffer read
     - macro clock to output (240 ps derated, 80 ps early), 8:1 mux, up to
       250 um of wire, output register
     - 840 ps plus the 80 ps tap
   * - Return write
     - queue select, slot and data mux, 190 um of wire to the lowest macro
       row, 55 ps derated setup, 80 ps early clock
     - 700 ps
   * - Decision input
     - 360 ps outside, input register at the west edge
     - 480 ps
   * - Memory ports
     - 450 ps outside each way, one register at the port
     - 390 ps
   * - Cell output
     - output register at the east edge, 360 ps outside
     - 480 ps

Floorplan
---------

Size and outline
~~~~~~~~~~~~~~~~

The plan's estimate was about 15,000 flip-flops and 11,500 um2 of standard
cells. The macros take 16 x 33.25 x 46.8 = 24,898 um2 and 2 x 16.72 x 42.0 =
1,404 um2, 26,302 um2 together. At 66% utilization (cells, taps and macros over
the core) the estimate gave a core of 37,800 / 0.66 = 57,300 um2, 283 x 202 um
at 1.4:1 with the long edges north and south.

The first full pass at ``WINDOW_DEPTH`` 80 routed about 16,800 um2 of standard
cells and taps (20,710 flip-flops, scan, repair, clock tree and hold buffers
included), so the outline was refitted to (16,800 + 26,302) / 0.66 = 65,300
um2: a core of 302.4 x 216.0 um on a 2.16 um grid, inside a 306.72 x 220.32 um
die. This is the frozen outline.

Macro array
~~~~~~~~~~~

The return data comes in at the north edge and fans out to all sixteen buffer
macros, and the read mux converges on the east edge, so the buffer sits on the
east side between the two. It has four columns of four macros, 181 um wide,
ending 18 um short of the core's east edge (x 103.4 to 284.4 um in the frozen
core).
The macros' pins are on their west edge, so the columns face each other in
pairs: the west column of each pair is mirrored, and the 20 um channel between
the two columns carries that half's 256-bit write bus down from the return
register and its eight-bank read mux. The first pair holds the low halves (bits
255:0), the second the high halves, and a bank's two macros sit in the same
row of both pairs. The array needs 4 x 33.25 + 2 x 20 = 173 um, plus 2 um
keep-outs on its outer edges and between the pairs, 181 um. The output register
stands in the 18 um strip east of the array, and the mux results cross the
high pair on M6.

The return queue sits at the north ends of the channels. The window, bank
timers and request ports sit north-west under the request pins. The intake and
the two ring macros sit west, with the ring pins facing the intake, and the
register port sits south-west. The array stands at the south edge, which
leaves a 28 um band along the north edge for the return queue and the request
ports. During global placement the channels are held to 75% density, so that
they keep room for the B0 fixes.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``dec_valid``, ``dec_data``
   * - north
     - ``memN_*`` and ``mem_ret_*``
   * - east
     - ``cell_*``
   * - south
     - clocks, resets, ``reg_*``, ``scan_*``

Power grid
----------

The grid has M1 and M2 rails, straps on M5, M6 and M7, and the top's M8 and M9
mesh modelled over the block. The macros connect from their M4 supply pins to
the M5 straps. Signals stay on M1 to M7. Static IR drop is budgeted with 3.5 mW
for each 64x256 macro and 2 mW for each 256x64, fed at assumed bump sites on M9
on a 40 um grid over the whole block, eight columns by five rows for each rail.
The limit is 2% of the supply per rail. The sign-off drop analysis adds these
figures to the power that its power run already gives each macro from Liberty
(about 3.1 mW), so it takes about 6.6 mW for each 64x256 and 5.1 mW for each
256x64. That counts the macros twice and is more pessimistic than the budget,
and we keep it.

With the macros at 3.5 and 2 mW, A0 and B0 draw 96.3 mW on 0.068 mm2
(1.4 W/mm2) in the workload at TT, 36.3 mW of it in the standard cells
(record Power by cell group, runs a0-r4 and B0 on it). The drop analysis
takes 152.1 mW (2.3 W/mm2). In both cases most of the drop is
spreading from the bumps. M8 and M9 carry no signal and are nearly all metal:
M8 and M9 straps are 2 um wide (both layers' maximum) with 1 um gaps. M5 to M7
keep the kit's narrow straps, which take about 7%, 14% and 12% of those
layers' tracks.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH*``). There are sixteen chains: one
for the ``reg_clk`` domain and fifteen for ``clk``, stitched by location after
the first global placement. No chain ends on a synchronizer's first stage. In
``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The ``SDFHx1``
cells have only an inverted output, so a chain inverts the pattern at each such
cell, and the scan shift simulation counts that.

B0 margins
----------

B0 raises the hold uncertainty from 5 to 10 ps and cuts the transition limit
from 120 to 90 ps, by a script on the routed A0 database that may touch at most
3% of the instances. The count is taken against the A0 netlist's instances,
standard cells and macros without taps, fill and decap cells: about 113,000,
so 3% is about 3,400 and the aim of 2% about 2,250. Every added, resized,
moved or removed instance counts.

B0 freezes the clock tree, so the early macro tap is sized for B0's hold from
the start. The A0 flow repairs hold with 5 ps of margin beyond A0's 5 ps
uncertainty in both modes, which is B0's 10 ps, and leaves transitions a fifth
of the 120 ps limit for routing, 96 ps at repair. Sign-off at B0's limits on
the unchanged A0 layout of the d80-4 flow found no hold miss in either mode at
any corner (worst +0.5 ps at FF) and 8 pins between 90 and 107 ps at SS, so B0
has a few dozen instances to touch and the margins stay as they are. Larger
margins would only add A0 buffers for misses that B0 does not have.

C0 power recovery
-----------------

C0 is a full-layer revision of ``pfb`` whose standard cells must draw at most
26.83 mW at TT on the workload, a fifth below release 1.0.1's 33.54 mW. It
keeps A0's die, pins and bump sites, the ports cycle for cycle at 1.1 GHz,
``WINDOW_DEPTH`` 80, the eighteen macros, the modes, the sixteen scan chains and
the early macro tap, and it meets B0's limits (10 ps of hold uncertainty, 90 ps
transition everywhere) in its own flow from the first placement. The macros are
left out of the bound, since the fakeram Liberty charges their clock energy at
every edge whether or not they are enabled.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.0.1's B0 power run shows where the 33.54 mW go.
C0's plan was made from it, in the record Standard-cell power by unit,
clocking and repair tree as committed in 8412180 (the same for B0 in release
1.1). That record is now generated from the current layouts, so the figures
here are taken from that commit. Flip-flops draw 14.25 mW, nearly all of it
at their clock pins. The 5,551 flops whose clock runs at every edge take
8.09 mW of that and 4.09 mW of the clock tree, while
their outputs toggle 0.094 times a cycle on average. Among them, the slot
table's ``lap``, ``requested``, ``filled`` and ``present`` (2,560 flops, 3.15 mW)
hold for all but a few edges in a thousand. The window's row matrix has a single
gate for its 6,320 flops, open 39% of the time (3.02 mW). The return's arrival
data register loads the port's bus at every edge, and its 0.5 toggles a cycle
reach the D pins of the eight queue entries (1.15 and 1.51 mW). The repair
buffers draw 9.77 mW. A third of that is the write data bus of the buffer
macros, 512 trees to eight macros each, 257 um across.

The workload offers a decision in nearly every cycle, so the intake, the
window's pick and the exit are busy. The fixes therefore go after registers
that hold, and they keep every path that the ports see as it is.

The plan
~~~~~~~~

Each fix below is taken from the breakdown. The table gives the saving that
was expected when it was planned, the margin it costs, and the saving measured
on the routed layouts (run record c0). The plan adds up to 8.0 mW, against
the 6.7 mW needed, and holding B0's transition limit from the first placement
was expected to cost about 1 mW of repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 27 31 10 20 12

   * - Fix
     - Cause in the breakdown
     - Expected (mW)
     - Margin it costs
     - Measured (mW)
   * - Slot table gated by groups of eight slots (``lap``, ``requested``,
       ``filled``, then ``present``)
     - 2,560 flops at 2 clock toggles a cycle, holding almost always
     - 2.9
     - an enable path to gates clocked about 90 ps early
     - 3.01
   * - Row matrix gated by segments (one gate for each row's upper and lower
       part of eight registers or more)
     - 6,320 flops behind one gate open 39% of the time
     - 2.3
     - the same, on the insert's clear terms
     - 2.27
   * - Arrival data held while no return arrives
     - 0.5 toggles a cycle at 512 flops and at 4,096 entry D pins
     - 1.5
     - ``mem_ret_valid`` selects 512 multiplexers
     - 1.02
   * - Timing constants of the bank timers loaded only after a write of the
       timing registers
     - 444 flops at 2 clock toggles a cycle whose value never changes on the
       workload
     - 0.7
     - none
     - 0.59
   * - Hold margin of the flow from 5 to 2 ps, over B0's 10 ps uncertainty
     - 6,161 hold buffers (1.17 mW), sized for A0's 5 ps uncertainty plus B0's
       margin
     - 0.6
     - 3 ps less hold margin to sign-off's parasitics
     - 0.63
   * - The clock tree behind the new gates
     - 4.09 mW of tree for the free-running flops
     - 
     - 
     - 1.22

The repair buffers went the other way. Holding every net to 90 ps from the
first placement took 43,000 repair buffers at 12.45 mW in the layout of record,
2.68 mW more than B0's, where the A0 flow repaired to 96 ps and the ECO then
fixed the one net that sign-off found above 90 ps. Keeping the placer's trial
buffers made it worse (29.45 mW in an earlier trial, against 28.40 mW in run
c0-k0 with the same RTL and none kept), and with timing-driven placement off,
setup repair at placement took 31,000 buffers. The net result
is 27.61 mW in the layout of record on the mended refresh schedule (27.62 mW
before it), 0.78 mW over the goal, which stays open as the pending item of
C0's sign-off.

Two more fixes were tried and set aside. The arrival register behind clock
gates saved 0.30 mW at its flip-flops, but its clock then came later than the
port budgets' reference, and the 512 ``mem_ret_data`` inputs took 0.6 to
1.0 mW more hold buffers. The exit's ``cell_data`` behind gates that open when
a cell leaves and at the edge after (0.4 mW expected) was built only in a
layout whose tighter skew limit also made it miss setup, and it is left for a
later revision.

Setup margin
~~~~~~~~~~~~

The layout of record has +27.2 ps of setup slack at SS, against A0's
+38.9 ps, so C0 gives up 11.7 ps (25.8 ps before the refresh schedule was
mended). It buys nothing measurable: the earlier
layouts with the same function had +40 to +45 ps and drew 0.5 to 0.8 mW more,
but their difference lies in the placement draw and not in a setting that
traded slack for power. The power recovery on global routes, which would
trade it, had nothing to give, because the slack there was under its 10 ps
margin.

The changes
~~~~~~~~~~~

C0's RTL is the patched RTL (``make rtl-eco``) with seven changes, applied in
order by ``make rtl-c0`` from ``eco/c0_*.patch``. Every step keeps the RTL of
the step before it, so that each can be checked on its own.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Change
     - Why no output can differ
   * - 1
     - The core reset, registered, opens the bank timers' clock gate.
     - It is B0's function, taken an edge late. The timers reset through that
       gate, so without it they kept their counts from an unknown start. With
       the registered reset they clear from the second edge of a reset. After
       a one-edge reset they run out by themselves within 127 edges, inside the
       fetch hold, during which no pick is made. This step is the reference of
       the proofs below.
   * - 2
     - ``lap``, ``requested`` and ``filled`` are clocked by 64 gates, one for
       each group of eight slots, opened by a take, fill or acceptance in the
       group.
     - Every edge at which one of them loads a new value opens its gate, so
       every register keeps the value it had. Proved by the equivalence
       checker against step 1, with clock gates read as enables, on a top
       where the other units are black boxes.
   * - 3
     - Each segment of the row matrix gets its own gate, opened when its entry
       is inserted or when an insert clears one of its set bits.
     - The same kind of change, proved against step 2.
   * - 4
     - The arrival data register loads only when ``mem_ret_valid`` is high,
       by a multiplexer in front of each flip-flop.
     - Only the queue entries read it, and an entry loads it only at the edge
       after a valid return, when the register holds that return's data. The
       register may hold an old return while none arrives, which nothing
       reads. This is argued here and backed by the locked testbench, the
       model's comparisons and the four-state check, since the register's
       value does change.
   * - 5
     - ``present`` joins the slot groups' gates, which now also open on the
       exit's clear and on ``present_stale``, the core reset registered.
     - The reset reaches the gates an edge late, so ``present`` may keep old
       bits for one edge after the reset's first edge. ``present_stale`` is
       high in exactly that edge, and every reader of ``present`` (the exit
       and return lookups and the idle flag) then sees the table empty, as it
       is without the gates. At the next edge the gates are open and the bits
       are replaced. Argued here, and backed like step 4, by the bench's core
       resets with every slot present and the four-state check.

   * - 6
     - The bank timers' values derived from the timing registers (reload
       values and refresh schedule constants, 111 flip-flops a channel) are
       clocked by one gate a channel, opened by ``timing_load``, a register
       of the register block that is high for the edge after a write or reset
       of ``T_RC``, ``T_RRD_S``, ``T_RRD_L``, ``T_FAW``, ``T_REFI`` or
       ``T_RFC``.
     - Their inputs are the timing registers alone, which change only at such
       an edge, so at every other edge the value loaded would equal the one
       held. After the first reset both versions hold the same values at
       every edge. The equivalence checker gave no answer on this step within
       its budget, so it is argued here, and the bench's refresh run checks
       every request edge around the gaps at two timing settings.

   * - 7
     - The register block's counters clear, and their gates open, on
       ``counter_clear``, the core reset registered, in place of ``rst_n``.
     - A counter now clears at the edge after each reset edge instead of at
       it, so at the first edge after the reset at the latest, and holds its
       value during the reset's first edge. No access is carried out during a
       core reset or at the edge after it, and the increments are held at zero
       through the reset, so every read returns what it did. Argued here, and
       backed by the locked testbench's core resets and register reads and the
       four-state check.

The enables of steps 2, 3, 5, 6 and 7 stay off the paths that the ports see, and
no stage is added anywhere, so no return, request or cell moves by a cycle.
Steps 1, 5 and 7 take the reset an edge late because a gate's enable is
clocked early in the tree, and the ``rst_n`` input, with its 360 ps outside,
reached the slot gates 37 ps late, and the register block's counter gates up to
17 ps late, in layouts where it went to their enables directly.
