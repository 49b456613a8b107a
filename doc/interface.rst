Maipo-PFB interface
===================

This document gives what is seen at the ports and registers of ``pfb``, cycle by
cycle, so that the block can be verified from it. Sizes, floorplan and internal
structure are in the specification.

Edges and cycles
----------------

Every port but the register port is synchronous to ``clk``. Edge *n* is the
*n*-th rising edge of ``clk``. An input is sampled at an edge, and every output
is driven by a register that changes just after an edge. When we say that an
output "is high at edge *n*" we mean that it was set by edge *n* and is seen by
the receiver at edge *n* + 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Edge
     - Use
   * - ``clk``
     - in
     - south
     - core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - south
     - core reset, active low, synchronous to ``clk``
   * - ``reg_clk``
     - in
     - south
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - south
     - register port reset, active low, synchronous to ``reg_clk``
   * - ``dec_valid``
     - in
     - west
     - a dequeue decision is offered
   * - ``dec_data[63:0]``
     - in
     - west
     - the decision word
   * - ``memN_valid``
     - out
     - north
     - fetch request on channel N (N = 0 to 3)
   * - ``memN_ready``
     - in
     - north
     - the controller takes the request
   * - ``memN_addr[26:0]``
     - out
     - north
     - cell address without its channel bits
   * - ``memN_tag[10:0]``
     - out
     - north
     - ``{lap[1:0], slot[8:0]}`` of the decision
   * - ``memN_refresh``
     - out
     - north
     - channel N is in its refresh gap
   * - ``mem_ret_valid``
     - in
     - north
     - read return
   * - ``mem_ret_tag[10:0]``
     - in
     - north
     - tag of the request that the return answers
   * - ``mem_ret_data[511:0]``
     - in
     - north
     - the 64-byte cell
   * - ``cell_valid``
     - out
     - east
     - a cell leaves
   * - ``cell_error``
     - out
     - east
     - the cell's data was not fetched in time
   * - ``cell_desc[63:0]``
     - out
     - east
     - the decision word of the cell
   * - ``cell_data[511:0]``
     - out
     - east
     - the cell's data
   * - ``reg_req``
     - in
     - south
     - register access request (four-phase)
   * - ``reg_write``
     - in
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - south
     - register word address
   * - ``reg_wdata[31:0]``
     - in
     - south
     - write data
   * - ``reg_ack``
     - out
     - south
     - access done (level)
   * - ``reg_rdata[31:0]``
     - out
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in[15:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - scan chain outputs

``memN_refresh`` is not in the plan's port table. It was added because the
controller must refresh each channel inside the gap that the block leaves it,
and without it a gap looks the same as a lack of traffic.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched in the layout.

Decision word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use in the block
   * - 1:0
     - channel
     - selects ``memN``
   * - 3:2
     - bank group
     - DRAM timing
   * - 5:4
     - bank
     - DRAM timing
   * - 12:6
     - column (in 64-byte cells)
     - carried in ``memN_addr``
   * - 28:13
     - row
     - carried in ``memN_addr``
   * - 35:29
     - egress port
     - not read
   * - 42:36
     - cell length in bytes (1 to 64)
     - not read
   * - 43
     - end of packet
     - not read
   * - 63:44
     - scheduler's own field
     - not read

The address fields describe one rank of 8 Gb x8 DDR4 devices on each channel:
64K rows of 8 KB, four bank groups of four banks. ``memN_addr`` is
``dec_data[28:2]``. The block reads no field above bit 28, and the whole word
leaves unchanged on ``cell_desc``.

Decisions and cells
-------------------

A decision is *taken* when ``dec_valid`` is high at an edge at which ``rst_n``
is high and ``CONTROL.ENABLE`` is 1. A decision offered while ``rst_n`` is low
is ignored. A decision offered while the block is disabled is dropped and
counted in ``CNT_DISABLED_DROPS``. While disabled, the block also holds its
refresh phase (see Refresh gap). Picks, requests, returns and exits go on,
except that a channel picks nothing while its held phase lies inside a gap or
in the ``T_RC`` + 2 phases before one.

Slots and tags
~~~~~~~~~~~~~~

Let edge *t0* be the first edge at which ``rst_n`` is high after a core reset.
A decision taken at edge *t* gets slot ``(t - t0) mod 512`` and lap
``floor((t - t0) / 512) mod 4``. Its tag is ``{lap, slot}``. Slot numbers are
therefore time stamps, and the buffer bank of a slot is ``slot[2:0]``.

Exact latency
~~~~~~~~~~~~~

A decision taken at edge *t* leaves at edge *t* + L, where L is ``LATENCY``
(256 to 480): ``cell_valid`` is high at that edge, ``cell_desc`` is the decision
word, and ``cell_error`` and ``cell_data`` are as below. This holds whether or
not the data came back, and whatever else the block is doing, including while it
is disabled. At an edge at which no cell leaves, ``cell_valid``, ``cell_error``,
``cell_desc`` and ``cell_data`` are all zero.

A cell whose data was written into the buffer (see Read returns) leaves with
``cell_error`` low and the returned 512 bits on ``cell_data``. A cell whose data
was not written leaves with ``cell_error`` high and ``cell_data`` zero, and is
counted in ``CNT_ERROR_CELLS``.

At most one decision is taken and one cell leaves at each edge.

Fetch window and requests
-------------------------

A taken decision enters the fetch window unless the window is full, in which
case it is counted in ``CNT_WINDOW_FULL`` and will leave as an error cell. A
decision taken at edge *t* finds the window full when the window holds
``WINDOW_DEPTH`` (80) entries just after edge *t*. An entry that leaves at
*t* + 1, when the new one is written, makes no room for it.

Each channel picks, each cycle, its oldest eligible window entry. An entry is
eligible in cycle *k* when its channel is open (see below), a transfer of it at
edge *k* + 3 would keep every spacing rule (see DRAM timing at the port), and
its exit is far enough away (see Fetch guard). With ``memN_ready`` high, an
entry that waits only on a spacing rule therefore transfers exactly max(rule,
4) edges after the transfer that set it.

Request handshake
~~~~~~~~~~~~~~~~~

A request is a transfer of ``memN_addr`` and ``memN_tag`` at an edge at which
``memN_valid`` and ``memN_ready`` are both high. Once ``memN_valid`` is high,
it stays high, and ``memN_addr`` and ``memN_tag`` stay unchanged, until the
transfer. The controller must raise ``memN_ready`` within 512 cycles of
``memN_valid``. The controller may hold ``memN_ready`` high at all times, and
need not wait for ``memN_valid``. Every ``memN_valid`` is low while ``rst_n``
is low and at edges *t0* to *t0* + 1023, so the first request after a core
reset can rise at edge *t0* + 1024.

Each window entry leads to at most one request. A transfer marks its slot
requested only when the slot is present and holds the request's lap. A request
that transfers at or after its slot's exit read edge (*t* + L - 1, see Exit
read) is counted in ``CNT_LATE_ACCEPTS``, and its return will be dropped, as
late, or as stale if the slot has been taken again. A transfer at edge *t* + L -
3 or *t* + L - 2 is an ordinary fetch, but its return can never be written in
time.

DRAM timing at the port
~~~~~~~~~~~~~~~~~~~~~~~

The block treats each transfer as an activate of the cell's row and spaces
transfers on one channel by the timing registers, counted in edges between
transfers. For transfers at edges *a* < *b* on one channel:

- the same bank (same bank group and bank): *b* - *a* is at least ``T_RC``,
- the same bank group: at least ``T_RRD_L``,
- any two: at least ``T_RRD_S``,
- for any five transfers in a row *a1* < ... < *a5*: *a5* - *a1* is at least
  ``T_FAW``.

The rules hold whatever ``memN_ready`` does. A transfer is spaced from earlier
ones by the values in force at the earlier transfer, so a write of ``T_RC``,
``T_RRD_S``, ``T_RRD_L`` or ``T_FAW`` governs only the spacing from transfers
after it. The controller keeps every other rule of the DDR4 SDRAM standard
itself, and may hold a request back for its own commands.

Refresh gap
~~~~~~~~~~~

``memN_refresh`` is high for exactly ``T_RFC`` consecutive edges once every
``T_REFI`` edges while the block is enabled. The controller must refresh
channel N while it is high and may postpone its own refreshes to follow it (the
DDR4 SDRAM standard allows eight to be owed).

The gaps follow a phase that counts only the edges at which the block is
enabled. Let *w* be the edge at which a ``CONTROL`` write is carried out.
``memN_refresh`` follows the new ``ENABLE`` from edge *w*, and the intake from
edge *w* + 1. While the block is disabled every ``memN_refresh`` is low and the
phase is held, so a gap that a disable cuts short goes on for its remaining
edges from the next enable edge *w*.

A core reset, or a taken write to ``T_REFI`` or ``T_RFC``, restarts the phase.
With Q = ``floor(T_REFI / 4)`` and *w* the next enable edge, channel N's first
gap then starts at edge *w* + X, where

  X = (T_REFI - T_RFC - (3 - N) x Q) mod T_REFI

and at *w* itself when X is 0. If the block is disabled again before it, X
counts enabled edges only. The gaps then follow every ``T_REFI`` enabled edges,
so channel 0 is first and the others follow Q apart. Every gap, the first
included, is ``T_RFC`` enabled edges long.

No request is presented while ``memN_refresh`` is high. With ``memN_ready``
held high, no transfer happens within ``T_RC`` edges before ``memN_refresh``
rises, also where it rises at an enable, so every row can be closed in time.
For a first gap after a taken write to ``T_REFI`` or ``T_RFC`` this follows
from ``IDLE``, which stays low until ``T_RC`` edges have passed since the last
transfer (see Static registers and idle). A request that is already waiting
stays at the port until the controller takes it, which may then fall inside
the gap.

Fetch guard
~~~~~~~~~~~

For a decision taken at edge *t*, a request can first appear at the port
(``memN_valid`` rising with its tag) no later than edge *t* + L -
``FETCH_GUARD``. An entry that has not been picked by then leaves the window and
is counted in ``CNT_GUARD_DROPS``. An entry that has been picked is never
dropped, so each window entry ends either fetched or dropped.

Read returns
------------

The return port has no ready. A return is one cycle with ``mem_ret_valid``
high; one can arrive at every edge. Returns are written into the prefetch
buffer through a return queue of eight entries. The controller must return
every accepted request within 1,024 cycles of its transfer.

Exit read
~~~~~~~~~

The cell of the decision taken at edge *t* is read from the buffer at edge *e* =
*t* + L - 1, its *exit read*. From that edge on its slot is no longer present.
At each edge the exit read visits the bank of one slot, so consecutive edges
visit consecutive banks.

The check
~~~~~~~~~

A return for tag ``{lap, slot}`` passes the check against the slot table when
its slot is present (from the edge at which a decision is taken there until
that decision's exit read), holds that lap, has been requested (a transfer for
it happened before its exit read, and no later than the edge at which the
return was sampled) and is not yet filled.

Queue order, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let S(n) be the slot table and Q(n) the queue just after edge *n*. Every entry
of Q(n) passes the check against S(n). At edge *n*, in this order:

1. The exit read takes the slot whose exit read falls at edge *n*. Its cell
   (leaving at edge *n* + 1) is filled if the slot was filled in S(*n* - 1).
   The slot stops being present.
2. The oldest entry of Q(*n* - 1) whose bank differs from the exit read's bank
   at edge *n* is written into the buffer and leaves the queue. Its slot is
   filled, and ``CNT_RET_WRITTEN`` counts it.
3. The other entries of Q(*n* - 1), and then the return sampled at edge *n* -
   1, are checked against S(*n*), in order of arrival. A return that fails is
   dropped: as late (``CNT_RET_LATE``) when its slot is not present, otherwise
   as stale (``CNT_RET_STALE``: another lap, never requested, or already
   filled). A return that passes and finds eight entries ahead of it is dropped
   and counted in ``CNT_RET_OVERFLOW``.

So a return sampled at edge *r* is written at edge *r* + 2 at the earliest. For
a decision taken at edge *t*, a return sampled at *r* <= *t* + L - 4 that finds
no return ahead of it in the queue is always written in time. A return sampled
at *t* + L - 3 is always late, because its only write chance falls on its own
exit read's bank.

The queue writes one return at every edge unless every queued return is in the
exit read's bank. A run of returns one per edge all to one bank therefore grows
it by one entry every eight edges, and the first return dropped as overflow is
the 58th to the 65th of such a run, depending on where it starts against the
exit read. Returns that alternate over two or more banks, or are spread evenly
over them, do not fill it, but some other orders over two banks do.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A return and the exit read on one slot: the exit read wins. The return is
  dropped as late, and the cell leaves with ``cell_error`` high.
- A return and the exit read on one bank (other slots): the return waits in the
  queue, and a younger return of another bank may be written first.
- Two returns for one tag: the first written fills the slot; the second is
  dropped as stale when it is next checked.
- A return for a reused slot (an older lap): its lap differs, so it is dropped
  as stale. Tags cannot come round again within the return bound, because 480 +
  512 + 1,024 is less than 4 x 512.
- A pick and a guard drop on one entry: an entry that has been picked is never
  dropped.
- A request waiting past its slot's exit read: it stays at the port and
  transfers, and is counted as a late accept.
- A register write while the block is enabled or not idle (static registers):
  the write is acknowledged and ignored.

Registers
---------

Registers are 32 bits wide at word addresses ``reg_addr``. Unused bits and
unused addresses read zero, and writes to them are ignored. No read has a side
effect. Counters wrap at 2^32, count the events of the block as defined above,
and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - ro
     - 0x50464201
     - block identifier
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``ENABLE``
   * - 0x02
     - ``STATUS``
     - ro
     -
     - bit 0 ``IDLE``, bit 1 ``FETCH_HOLD`` (1 from a core reset through edge
       *t0* + 1020, while the requests are held through edge *t0* + 1023)
   * - 0x04
     - ``LATENCY``
     - static
     - 480
     - bits 8:0, 256 to 480; a write outside that range is ignored
   * - 0x05
     - ``FETCH_GUARD``
     - static
     - 32
     - bits 7:0
   * - 0x08
     - ``T_RC``
     - static
     - 51
     - bits 6:0, ACT to ACT in one bank
   * - 0x09
     - ``T_RRD_S``
     - static
     - 3
     - bits 3:0, ACT to ACT in other bank groups
   * - 0x0A
     - ``T_RRD_L``
     - static
     - 6
     - bits 3:0, ACT to ACT in one bank group
   * - 0x0B
     - ``T_FAW``
     - static
     - 24
     - bits 5:0, four-activate window
   * - 0x0C
     - ``T_REFI``
     - static
     - 8580
     - bits 13:0, refresh interval
   * - 0x0D
     - ``T_RFC``
     - static
     - 385
     - bits 9:0, refresh cycle time
   * - 0x10
     - ``CNT_DECISIONS``
     - ro
     - 0
     - decisions taken
   * - 0x11
     - ``CNT_CELLS``
     - ro
     - 0
     - cells out
   * - 0x12
     - ``CNT_ERROR_CELLS``
     - ro
     - 0
     - cells out with ``cell_error``
   * - 0x13
     - ``CNT_WINDOW_FULL``
     - ro
     - 0
     - decisions taken that found the window full
   * - 0x14
     - ``CNT_GUARD_DROPS``
     - ro
     - 0
     - window entries dropped by the fetch guard
   * - 0x15
     - ``CNT_FETCHES``
     - ro
     - 0
     - request transfers, all channels
   * - 0x16
     - ``CNT_LATE_ACCEPTS``
     - ro
     - 0
     - transfers at or after their slot's exit read edge
   * - 0x17
     - ``CNT_RET_WRITTEN``
     - ro
     - 0
     - returns written into the buffer
   * - 0x18
     - ``CNT_RET_LATE``
     - ro
     - 0
     - returns dropped because their slot was not present
   * - 0x19
     - ``CNT_RET_STALE``
     - ro
     - 0
     - returns dropped for another lap, no request or a filled slot
   * - 0x1A
     - ``CNT_RET_OVERFLOW``
     - ro
     - 0
     - returns dropped with the queue full
   * - 0x1B
     - ``CNT_DISABLED_DROPS``
     - ro
     - 0
     - decisions offered while disabled

The timing registers hold DDR4-3200 values in core clocks (909 ps), each a
datasheet minimum rounded up, for 8 Gb x8 devices (1 KB page) in normal refresh,
from the DDR4 SDRAM standard: tRC 45.75 ns (speed bin table, DDR4-3200AA)
is 51, tRRD_S 2.5 ns is 3, tRRD_L 4.9 ns is 6 and tFAW 21 ns is 24 (timing
parameters by speed bin table, 1 KB page), tREFI 7.8 us rounds down to 8580, and
tRFC1 350 ns for 8 Gb is 385 (refresh parameters table).

Static registers and idle
~~~~~~~~~~~~~~~~~~~~~~~~~

``LATENCY``, ``FETCH_GUARD`` and the timing registers are static. A write to one
of them is taken only while ``ENABLE`` is 0 and ``IDLE`` is 1; otherwise it is
acknowledged and ignored. ``IDLE`` is 1 when no slot is present, the window and
the return queue are empty, no request is waiting or on its way to a port, and
``T_RC`` edges have passed since the last transfer on any channel. The last
condition keeps a first refresh gap that starts at the next enable clear of
that transfer (see Refresh gap). It compares with the ``T_RC`` in force, so a
write that raises ``T_RC`` can drop ``IDLE`` again until the new value has
passed, and static writes in that time are ignored.
A return that fails the check never enters the queue, so returns of requests
from before a core reset do not make the block busy. ``CONTROL`` can be written
at any time. ``T_REFI`` must exceed ``T_RFC`` +
``T_RC`` + 8, and every timing register must be at least 1. The block does not
enforce either rule. A channel transfers at most once every four edges, so
spacing values below 4 act as 4. With ``T_RC``, ``T_RRD_S``, ``T_RRD_L`` and
``T_FAW`` all at 4 or less and ``memN_ready`` held high, a channel that keeps
eligible entries in the window transfers at every fourth edge. Counters and
``IDLE`` follow their events by two edges.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held steady, waits for
``reg_ack`` high, then lowers ``reg_req``, and waits for ``reg_ack`` low before
it starts the next access. After a read, ``reg_rdata`` holds the register's
value while ``reg_ack`` is high; at all other times it is zero. Every access
gets exactly one acknowledge, and the data of a read is that of the access it
acknowledges. An access takes about five ``reg_clk`` cycles.

Resets
------

The two resets are independent, and either may be asserted alone at any time.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, every ``memN_valid``, ``memN_refresh`` and
``cell_valid`` is low, decisions and returns are ignored, and no register access
is carried out. A request that the controller takes at the first edge of a core
reset is not counted, and its return is dropped like any other return of a
request from before the reset. At the end of the reset every register and counter holds its
reset value (so the block is disabled), the slot table, the window and the
return queue are empty, and for 1,024 edges no request is presented, so that
returns for requests taken before the reset find no requested slot and are
dropped. Decisions taken in that time may leave as error cells.

A register access that is under way when the core reset starts is carried out
after the reset ends, unless the ``clk`` domain had already answered it, and is
acknowledged once. So a write can be carried out twice (before and after the
reset), or only before it, in which case the reset clears it. How many
``reg_clk`` cycles after the end of the reset the acknowledge comes is not
fixed. The register port does not start a new access until the ``clk`` domain
has seen the previous request go low after its reset.

Register port reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are low, and the port
takes no access. An access under way is abandoned; a write may or may not have
been carried out. Traffic on the other ports is not affected.

Integration requirements
------------------------

- The controller returns every accepted request within 1,024 cycles.
- The controller raises ``memN_ready`` within 512 cycles of ``memN_valid``.
- The controller refreshes channel N while ``memN_refresh`` is high.
- ``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks.
- ``scan_en`` is low in functional mode.
