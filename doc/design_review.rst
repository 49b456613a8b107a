Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding below comes with the case that
showed it. The plan was fixed for every finding, and each one is covered by a
testbench run (``+test=NAME`` of the top-level testbench), a protocol model or a
layout run. Findings R1 to R13 come from the first review of the plan, C1 to C3
from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank flags lag the transfer: with ready high, a second activate of bank 0
       transfers 3 cycles after the first (tRC 51), and picks every 3 cycles
       put five activates in 12 cycles (tFAW 24).
     - high
     - The transfer restarts bank, group and tFAW timers, the pick follows
       the timers' next state, and a channel is closed from its grant to the
       cycle after its transfer, so no pick can use a flag from before the
       transfer.
     - DDR4 timing checker on every request stream in every run; ``timing``
       (same-bank and four-activate streams, ready high and random)
   * - R2
     - Tag checked before the queue: at LATENCY 256 a return that passes the
       check at edge 263 waits and is written at 266, after its slot's exit
       read, so the next decision in the slot is marked filled.
     - high
     - Only the buffer write sets filled, the check holds at every edge while a
       return is queued, late returns are dropped, and intake clears the whole
       entry.
     - ``returns`` (returns at LATENCY-6 to LATENCY-2 with 0 and 5 queued
       ahead, LATENCY 480 with a backlog); the return pipeline model
   * - R3
     - Tags alias across a core reset or a long stall: an old return for slot 10
       lap 0 fills the reused slot after a reset.
     - high
     - A requested bit per slot, the 1,024-cycle return bound, no fetch for
       1,024 cycles after a core reset, and a request held at the port counted
       as a late accept (see C3).
     - ``core_reset`` (returns of pre-reset requests after the reset);
       ``random`` (ready held low); the slot table model
   * - R4
     - tRFC (385) exceeds the shortest LATENCY (256), and the block's refresh
       gaps are not tied to the controller's.
     - high
     - Refresh gaps in the block with picks stopped tRC early and resumed
       from the gap's last edge, also across a disable; the LATENCY from
       which a decision that arrives in its channel's closure, with no older
       entry of its channel or its bank waiting, is never lost (472), the
       least loss below it, and the loss at any LATENCY of a decision held
       back before the closure are stated; ``memN_refresh`` tells the
       controller (C1).
     - ``refresh480`` (no error cell), ``refresh256`` (error cells only for
       decisions near a gap); the refresh bench's ``disable`` run (a disable
       at each of a gap's last edges with entries waiting), in A0's and C0's
       sign-off configurations and ``make refresh-bench``
   * - R5
     - The early macro clock was charged to no budget, and at FF it shrinks
       below B0's hold need on short write-data paths.
     - high
     - The early tap is sized at FF for B0's hold and deducted from every
       macro-input budget at SS.
     - The macro lead at SS and FF in the clock targets check, and sign-off
       at B0's limits on the A0 layout (runs/clock.rst, runs/b0-eco.rst)
   * - R6
     - A first-in first-out return queue drains only every other cycle when
       queued returns step by two banks against a busy exit, and the port has
       no ready.
     - medium
     - The write takes the oldest queued return not in the exit's bank; eight
       entries, overflow dropped and counted.
     - ``returns`` (banks stepping by two, one bank back to back, overflow)
   * - R7
     - A guard drop and a grant meet on one entry, so counter and cell disagree.
     - medium
     - The guard is a term of eligibility, and an entry in the grant register
       is never dropped.
     - ``guard``
   * - R8
     - tRRD_L checked only against the last bank group: groups 0, 1, 0 at 13,
       16, 19 with tRRD_L 7.
     - medium
     - One tRRD_L timer per bank group.
     - ``timing`` (randomized timing registers, tRRD_L above twice tRRD_S)
   * - R9
     - Four macro columns and two 20 um channels need 181 um with keep-outs,
       but the floorplan gave them 170 um.
     - medium
     - The array is 181 um wide and ends 18 um short of the core's east
       edge.
     - Floorplan check in CI and the placed layout picture
   * - R10
     - A 30-bit address meant 16 Gb devices, whose tRFC exceeds LATENCY 480.
     - medium
     - A 29-bit cell address for 8 Gb x8 devices, 27-bit ``memN_addr``.
     - The interface's address table; the testbench's memory model
   * - R11
     - Ring macro conflicts depend on the parity of LATENCY less the exit's
       read lead.
     - low
     - The specification fixes the read lead and the write hold.
     - ``latency`` (256 and 257 with a decision every cycle)
   * - R12
     - ``reg_rdata`` from ``clk`` registers cannot be timed against its budget,
       and the acknowledge protocol was open.
     - low
     - ``reg_ack`` and ``reg_rdata`` leave from ``reg_clk`` registers in a
       four-phase handshake.
     - ``registers`` (back-to-back accesses, core reset during a read); the
       crossings check
   * - R13
     - B0's extra 5 ps of hold uncertainty reaches more paths than 3% of the
       instances can fix.
     - medium
     - The A0 flow repairs hold with at least 5 ps of margin in both modes.
     - Sign-off at B0's limits on the A0 layout, the B0 ECO and its touch
       count (runs/b0-eco.rst)
   * - C1
     - No port tells the controller when the block's refresh gap is, so a
       controller refreshing on its own timer can close a channel for 820
       cycles at LATENCY 480.
     - high
     - A registered ``memN_refresh`` output per channel, high during the gap;
       the controller refreshes while it is high.
     - ``refresh480`` and every run's refresh checks (period, width, offsets,
       no request in the gap); the refresh bench's ``restart`` run (each
       channel's first gap after a restart, its length and offset, offset 0
       included), in A0's and C0's sign-off configurations and
       ``make refresh-bench``
   * - C2
     - A core reset during a register access lets ``reg_ack`` read 1, 0, 1,
       so the host takes the previous read's data for the next read.
     - high
     - After a core reset the ``clk`` side serves nothing and holds a flag
       until it sees the request low; the front end repeats an unanswered
       access and starts new ones only with flag and acknowledge low.
     - ``registers`` and ``core_reset`` (core reset in mid-read, next read
       returns its own data)
   * - C3
     - Withdrawing a waiting request breaks valid/ready, since the controller
       commits to it a cycle before raising ready.
     - medium
     - Valid, address and tag stay until the transfer; a late transfer is
       counted and does not set requested; the controller raises ready within
       512 cycles.
     - Valid/ready rule checked in every run; ``random`` (ready held low past
       the exit)

C0 plan review
--------------

The C0 plan and its limits were read against the requirements and the
released project before C0's changes were made. Its findings are numbered on
their own, C1 to C5 of the C0 plan review, and each is covered as below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The power bound could be met without saving any power that counts:
       the fakeram Liberty charges clock energy at every edge, so gating the
       macro clocks, a power corner of SS or a window in the configuration
       would all lower ``power_mw``.
     - high
     - The goal bounds ``power_mw - macro_power_mw``, the standard cells, and
       the locked limits fix the whole ``test=workload`` run, mode ``func``
       and corner TT, with a goal on ``workload_ns`` that rules out a window.
     - C0's sign-off power run and goals (run record c0), and the power table
       and breakdown with C0 beside B0 by the same groups and units
   * - C2
     - A proof of C0 against release 1.0.1's patched RTL cannot decide, since
       the reset opening the bank timers' gate agrees with it only through an
       invariant.
     - high
     - The reference is the patched RTL plus that change (step 1). The
       gating is proved against it a step at a time, and a change that rests
       on an argument is argued in the specification and backed by tests.
     - The step proofs (``make equiv-c0-steps``), C0's netlist against C0's
       RTL (``make equiv-c0``), and the specification's C0 changes table
   * - C3
     - Some of the ranked levers were built already or save little on the
       workload, and a stage on the return path would move ``cell_error`` by a
       cycle.
     - high
     - Levers are taken from the breakdown by unit, flop class and tree, and
       no stage is added on a path that the ports see.
     - The B0 breakdown before any change, the specification's C0 plan, and
       each fix's measured saving in run record c0
   * - C4
     - With ``tb/`` locked, C0's new enables go untested, and the four-state
       gaps (a register-port reset, other latencies, ``cell_desc`` and
       ``cell_data``) cannot be closed inside ``tb/``.
     - medium
     - An extra bench for C0's enables and a second four-state stimulus,
       both outside ``tb/``; C0's design file keeps A0's bench table.
     - The extra bench's runs in C0's sign-off (``groups``, ``window``,
       ``reset``, ``refresh``), the mutants there (28 of 30, control 19 of 20),
       and the second four-state stimulus on C0's RTL and netlist
       (``make four-state-more-c0-rtl four-state-more-c0``)
   * - C5
     - A third full flow in CI pushes it further past the 30-minute aim.
     - medium
     - CI's time is measured before and after C0, and what moves from CI to
       ``make signoff`` is stated with its reason.
     - CI's measured times in run record c0 and the README
