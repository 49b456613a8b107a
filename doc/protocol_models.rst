Protocol models
===============

The slot table, the return path and the exit share one protocol: a decision
owns its slot from intake to its exit read, a transfer marks the slot
requested, and a return may fill the slot only while the decision that asked
for it still owns it. Two small Murphi models check that protocol against the
interface document (Maipo-PFB interface, sections Decisions and cells, Fetch
window and requests, Read returns and Resets). The first takes the slot table
message by message, the second takes the return write pipeline edge by edge.

``make model`` translates both with Rumur (Debian package ``rumur``), compiles
the verifiers with ``cc -O2 -mcx16`` and runs each on four threads, with the
output in ``build/model/``. It fails when an assertion or invariant fails, when
a state has no next step, when a cover point is never reached and when a model
runs for more than five minutes. The cover points make sure that each model
actually reaches the cases it is meant to check, such as a late accept, a
return for a reused slot or a queue overflow.

Slot table model
----------------

``model/slots.m`` has one rule for a clock edge. At an edge the grant register
moves to the request port, the exit read takes its slot, the fetch guard drops
the window entries that have reached it, and intake may take a decision. The
other messages fire between two edges in any order: the pick, the request
transfer, each return and a core reset. A message that a state does not expect
is an error, for example a decision for a slot that is still present, a second
request in flight for one tag, a transfer during the fetch hold, or a grant
for an entry that the guard has already dropped. A return that passes the
check is written at once. The queue in between is the subject of the second
model.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Slots
     - 4
     - 512
   * - Laps
     - 2
     - 4
   * - ``LATENCY`` (edges)
     - 3
     - 256 to 480
   * - ``FETCH_GUARD`` (edges)
     - 2
     - 32 at reset
   * - Channels
     - 1
     - 4
   * - Returns per request
     - 1 or 2
     - 1, or 2 as a controller fault
   * - Core resets
     - up to 2
     - any number

These are the smallest sizes at which a decision can be fetched and filled in
time, a request can be accepted late, and a return can arrive after its exit
read and after its slot has been reused. Time is abstract between edges, so
each of these happens with very few edges.

The controller must return every request before its tag comes round again,
just as 480 + 512 + 1,024 is less than 4 x 512 in the design. The model blocks
the edge at which a tag would come round while a return or a waiting request
for it is still owed. Two laps are then enough: a return can still outlive one
reuse of its slot, which is the case the lap compare exists for. With four
laps the controller may hold a return for fifteen edges, and the model was
stopped unfinished after 35 minutes and 277 million states. Every decision carries a ghost stamp
counted over twice the tag period, so that a return for an earlier use of a
tag is told apart from the decision that owns the tag now.

A core reset moves every owed return into a set of returns from before the
reset, which carry no valid data. The fetch hold ends only when that set is
empty, because 1,024 edges are longer than any return may take.

The model checks these properties:

- a present and filled slot holds the data of the decision that owns it,
- a cell that leaves with ``cell_error`` low carries its own decision's data,
- the cell that leaves at each edge belongs to the decision taken ``LATENCY``
  edges earlier, and every taken decision leaves once,
- every window entry ends either fetched or dropped by the guard, never both,
- a slot is filled only after it has been requested,
- with the resets bounded, every state has a next step.

It leaves out the DRAM timing, the refresh gaps and the age order of the pick
(any window entry may be picked), more than one channel, the window depth, the
enable bit and the registers, and ``FETCH_GUARD`` values that let a request
first appear at or after its exit read.

Return pipeline model
---------------------

``model/return_pipe.m`` fires one rule per edge and follows the order of the
interface document (Read returns, Queue order, cycle by cycle):

1. the exit read, which sees the slot table of the previous edge,
2. the write of the oldest queued return outside the exit's bank,
3. the intake and the request transfer of this edge,
4. the check of the other queued returns and then of the input register
   against the slot table after this edge, with overflow on a full queue,
5. the input register, which samples this edge's return.

There is no bypass, so a return sampled at edge *r* is written at *r* + 2 at
the earliest. The only stall is the exit's bank.

A decision is taken at every edge, and the model names each decision by its
age, the number of edges since it was taken. The state is kept relative to
the current edge, so slot numbers and laps drop out of it: a return's slot is
present while its age is below ``LATENCY`` - 1, its lap matches while its age
is below the slot count, and it is in the exit's bank when its age has the
parity of ``LATENCY`` - 1. One state then stands for all rotations of the slot
table, which keeps the model near two million states.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Slots
     - 10
     - 512
   * - Buffer banks
     - 2
     - 8
   * - ``LATENCY`` (edges)
     - 9
     - 256 to 480
   * - Return queue entries
     - 3
     - 8
   * - Requests with returns owed
     - up to 2
     - no limit
   * - Returns per request
     - 1 or 2
     - 1, or 2 as a controller fault
   * - Transfers per edge
     - at most 1
     - up to 4

Ten slots and a ``LATENCY`` of 9 are the smallest sizes at which a return that
would be in time for an empty queue can be made late by a younger return of
the same bank queued ahead of it. With two banks the slots of one bank are two
edges apart, and the younger decision has to be fetched and returned before
the older one runs out of time. A bank then holds four live slots. A queue of
four entries fills but never overflows, so the queue is cut to three entries,
the largest size at which overflow is still reached.

The controller returns one request per edge, in any order, and each before its
tag comes round again after 20 edges. States from which no earliest-deadline
order could meet every deadline are cut by a Rumur assumption, so that the
model does not report the controller's own overload as a deadlock.

Besides the properties of the slot table model, this model checks that

- a return is never written into a slot whose exit read has started,
- a written cell leaves with ``cell_error`` low,
- a write and the exit read never meet in one bank,
- every return that enters the input register ends exactly once, written or
  in one drop class (late, stale or overflow),
- every queued return passes the check of the current edge,
- a return sampled by *t* + L - 4 that finds no entry ahead of it when it is
  checked is written in time, and one sampled at *t* + L - 3 is never written.

It leaves out the core reset, edges without a decision, transfers after a slot
has been reused and more than one transfer per edge. The slot table model
covers the first and the third.

Choices made for the models
---------------------------

The interface document leaves a few points open, and the models take them as
follows.

- A transfer at edge *a* marks its slot requested only when the slot is
  present with the request's lap. In the interface document (The check) the
  mark counts for returns sampled at *a* or later: a return sampled at *a*
  passes when it is checked at *a* + 1, and one sampled at *a* - 1 is stale.
  The models set the mark at edge *a*, before the check of that edge, which
  would pass a return sampled at *a* - 1. No such return occurs in them,
  because their controller answers a request only after its transfer and a
  tag does not come round while a return for its earlier use is owed, so the
  results are the same. A late transfer can meet the next decision in its
  slot, so the lap compare at the transfer matters.
- The check of the return sampled at *n* - 1 sees the write of edge *n*. A
  duplicate that arrives one edge after its twin is then stale when the twin
  is written at that edge.
- "Into an empty queue" means that no entry is ahead of the return when it is
  checked, one edge after it is sampled.
- A request that is still waiting at its slot's exit read stays at the port,
  as the interface document says, and is not withdrawn.
- A transfer at the first edge of a core reset is treated as a transfer before
  the reset. The fetch hold covers its return either way.

Results
-------

Both models pass. The times are wall-clock times with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - Slot table
     - 1,576,832
     - 11,075,024
     - 10 s
   * - Return pipeline
     - 2,090,208
     - 29,801,476
     - 113 s

``make model`` took 131 s from a clean build, compilation included.

To see that the models can fail, each fault below was planted in a copy of a
model, and the copy was run on one thread so that the shortest counterexample
was reported. Every counterexample that shows a hazard of the design has a
test case in ``tests/cases/``. The cases use the trace format of the reference
model, and their comments give the sequence of edges.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Failure reported
     - Test case
   * - The fetch hold ends while returns from before the reset are owed
     - a filled slot holds another decision's data
     - ``reset_old_return.txt``
   * - The guard also drops the entry in the grant register
     - a window entry both dropped and fetched
     - ``guard_boundary_pick.txt``
   * - No lap compare in the check
     - a filled slot holds another decision's data
     - ``reused_slot_old_lap.txt``
   * - No lap compare at the transfer
     - a slot requested twice
     - ``reused_slot_old_lap.txt``
   * - The controller answers after the tag comes round
     - a filled slot holds another decision's data
     - none, the controller breaks its contract
   * - Check only at queue entry
     - a return written into a slot whose exit read has started
     - ``return_near_exit.txt``, ``return_behind_queued.txt``
   * - ``filled`` set at the check
     - a cell leaves with ``cell_error`` low and no data written
     - ``return_near_exit.txt``
   * - The write ignores the exit's bank
     - a write and the exit read in one bank
     - ``return_waits_for_exit_bank.txt``
   * - The input register checked before this edge's write
     - a queued return that fails the check
     - ``duplicate.txt``

The slot table faults fail within 6,000 states, and the return pipeline faults
within 260,000 states and 10 s.

What the models found
---------------------

The protocol holds as the interface document states it. Working out the test
cases turned up the following points about the document.

The return queue is one entry short for a legal burst at the longest
latencies. With ``LATENCY`` 480, sixty decisions at edges 2048 + 8i all sit in
bank 0. If the controller returns them one per edge, oldest first, from edge
2524, the queue grows by one entry every eight edges. The return of the 59th,
sampled at 2582, finds eight entries ahead of it at 2583 and is dropped as
overflow, although its exit read is at 2991. A nine-entry queue writes all
sixty. A search over return orders found a peak of nine entries for every
``LATENCY`` from 472 to 480 and eight from 448 to 464. The outcome is defined
(``CNT_RET_OVERFLOW`` and an error cell), so this is not a protocol error, but
the interface document gives no burst that the eight entries cover
(``same_bank_burst.txt``).

A late accept's return is not always dropped as late. A request can wait at
the port past the reuse of its slot, and its return then meets the next
decision in that slot and is dropped as stale, because its lap differs
(``reused_slot_old_lap.txt``).

By the output convention of the interface document, the controller still sees
the ``memN_valid`` of the edge before the first edge of a core reset, so it can
take a request at that edge. The document does not say whether that transfer
is allowed.

A return sampled at *t* + L - 4 into a queue that is empty when it arrives can
still be late, when a return sampled one edge earlier joins ahead of it and
waits one edge on the exit's bank (``return_behind_queued.txt``).
