Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic. On the frozen RTL it passed both bars but left six
survivors, the same six in the record's first run and in ``signoff run
signoff/pfb.toml --only bench,coverage,mutants -j 4 --out
build/signoff/tb-baseline`` on 2026-12-20 (mutants 2, 3, 8, 18, 92 and 95 of
that draw). We applied each one by hand to a copy of ``rtl/`` in
``build/tb-work`` and ran all twelve testbench runs on it in the simulator on
2026-12-20, with the real RTL passing the same runs. Three survivors now fail
a run. The other three change nothing that the interface lets a user rely on,
and they stay listed below with their reasons.

Caught
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Test
     - Failure on the copy
   * - ``pfb_reg_cdc.sv:85``, ``host_req`` inverted in the ``reg_rdata`` hold
       (draw number 95)
     - The register port monitor now checks that ``reg_rdata`` keeps its value
       for as long as ``reg_ack`` is high (interface, Register port
       handshake). Before, it was only read at the edge where ``reg_ack``
       rose.
     - Every run fails: ``reg_rdata changed from 0x50464201 to 0x00000000
       while reg_ack is high``. The mutant clears the data one ``reg_clk``
       cycle after the acknowledge rises.
   * - ``pfb_bank_timers.sv:195``, ``start_value[7]`` stuck at 0 in
       ``start_value >= stop_value``, channel 1 (draw number 3)
     - ``+test=timing +seed=2``, new phase: for each of channels 0, 1 and 2,
       ``T_REFI``, ``T_RFC`` and ``T_RC`` are chosen so that the channel's
       refresh phase restarts with bit 7 set, between its pick stop and its
       gap, 12 to ``T_RC`` + 2 edges before the gap (channel 1: ``T_REFI``
       2031, ``T_RFC`` 982, ``T_RC`` 39, gap 35 edges after the enable).
       Decisions for that channel are offered from the enable on, and the
       DDR4 checker watches the gap. Channel 3 cannot start there, because
       ``T_REFI`` must exceed ``T_RFC`` + ``T_RC`` + 8.
     - ``DDR4 rule, channel 1: refresh rises at edge 30526, 2 edges after a
       transfer taken at once, T_RC 39``
   * - ``pfb_bank_timers.sv:105``, ``rc_reload == 0`` stuck at 0, bank 10 of
       channel 0 (draw number 18)
     - ``+test=timing +seed=2``, new phase: ``T_RC`` 4, ``T_RRD_S`` 2,
       ``T_RRD_L`` 4 and ``T_FAW`` 3 (each drawn from 1 to 4). Every bank of
       every channel in turn gets a burst of six decisions with no other bank
       waiting, and the channel must activate it at every fourth edge, a rule
       that the interface now states (Static registers and idle).
     - ``channel 0 bank 10: activates at edges 22422 and 22427 with entries
       waiting, spacing registers at 4 or less``. The mutant keeps the bank
       closed one cycle longer after each activate. A copy with the same
       change in bank 3 of channel 2 fails the same way.

Still surviving
---------------

For these three we also ran a lock-step copy: the real RTL and the mutated one
both under the testbench, the real one driving the ports, and every output of
the two compared at every falling edge of ``clk`` and ``reg_clk`` through all
twelve runs (simulator, 2026-12-20).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run can fail it
   * - ``pfb_reg_cdc.sv:48``, ``~core_recovering_seen`` stuck at 1 in
       ``raise`` (review case C2, draw number 2)
     - ``+test=core_reset +seed=3`` now ends with a sweep of the core reset
       over the crossing. The front end raises its request at R1, the second
       ``reg_clk`` edge after ``reg_req`` rises. The ``clk`` side sets its
       acknowledge at the third ``clk`` edge after R1, and the front end
       samples it at R2, which falls between the 11th and 12th ``clk`` edges
       after R1. A reset starting at ``clk`` edges 4 to 11 after R1 therefore
       clears an acknowledge that the front end never saw, a window of eight
       ``clk`` edges, less than one ``reg_clk`` cycle.
       The sweep starts the reset at every ``clk`` edge from 2 to 21 after R1,
       in four phases of ``reg_clk`` against ``clk`` (a quarter ``clk`` period
       apart) and with resets of 2 and 30 edges, and checks the swept read,
       the read after it and the acknowledge count. In every phase resets
       from edges 2 to 11 made the read repeat after the reset and later ones
       found it answered, and the read after it returned its own data. With
       the flag removed all runs still pass. The front end raises the request
       again while the ``clk`` side recovers, but the ``clk`` side's own flag
       still makes it wait until it has seen the request low, and the access
       is carried out with its own payload, maybe more than once. Reads have no
       side effect and a repeated write stores the same value. The lock-step
       run found only ``reg_ack`` (and with it ``reg_rdata``) rising two
       ``reg_clk`` cycles earlier, in the 42 accesses that met a core reset in
       ``+test=core_reset +seed=3``, and nothing else in any run. The
       interface leaves that delay open (Core reset).
   * - ``pfb_clock_gate.sv:9``, the clock inverted at the register port's
       read gate (``u_reg_cdc.u_read_gate``, draw number 8)
     - The read data register then loads at the falling ``clk`` edge in the
       middle of the serving cycle instead of the rising edge at its end. The
       read mux is steady through that cycle, since the registers change only
       at rising edges and the access is held while its request is up, so the
       same value is loaded. The lock-step run found no difference at any
       output in any run. In silicon the change would make a half-cycle path,
       which only timing analysis sees.
   * - ``pfb_return.sv:214``, ``|next_select`` stuck at 1 in ``bus_select``
       (draw number 92)
     - The bus select then follows ``next_select`` even when nothing is chosen,
       so with no write pending the write bus carries zeros instead of the
       last chosen entry. A write needs ``write_pending``, which is set exactly
       when ``next_select`` was not zero, and then both versions load the same
       select, so every write and every stale drop is the same. Only the
       macros' write data pins differ, while their write enable is low. The
       sign-off command's rule for a RAM's idle pins does not cover it,
       because the bank may be reading in that cycle. The lock-step run found
       no difference at any output in any run.

Sign-off run
------------

``signoff run signoff/pfb.toml --only bench,coverage,mutants -j 4 --out
build/signoff/tb-mutants`` on 2026-12-20, with the new testbench, caught
mutants 3, 18 and 95 (in ``test=timing,seed=2``, ``test=timing,seed=2`` and
``test=guard``) and left 2, 8 and 92, the three above:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 559 s
   figures: bench_cycles_per_fetch=2.219 bench_peak_cells_per_cycle=1 bench_cycles=20494 bench_spread_cycles_per_fetch=1.686

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``tb-baseline``)
     - After (``tb-mutants``)
   * - Mutants, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants, control logic
     - 18 of 20
     - 19 of 20
   * - Line coverage
     - 562 of 562
     - 562 of 562
   * - Branch coverage
     - 206 of 207
     - 206 of 207

The branch left uncovered in both is ``pfb_bank_timers.sv:51``, a ``T_RRD_S``
above 4, which no run draws with its seed. An earlier run of the check with
the new testbench, the same day, still left mutant 18. Its change sits in bank
10 of channel 0 alone, and the short spacing phase then tested one random bank
in each channel, not that one. Bursts to all banks in a row do not catch it
either, because the channel then activates another waiting bank while bank 10
rests (seen in the simulator), so now every bank of every channel gets a burst
of its own. The whole testbench (twelve runs) took 7.2 s in Verilator, run one
after another outside the sign-off command, within its budget of 40 s, which
stays as it was.

C0
--

On C0's RTL the sign-off command draws its own mutants (run record c0). The
first draw left two survivors in the bank timers' refresh constants:
``stop_before[0]`` of channel 1 inverted and ``resume_before[0]`` of channel 3
stuck at 1, each of which moves a stop or a resume around a refresh gap by
one cycle. C0's extra bench got a ``refresh`` run for them, which sets two
timing settings whose low bits differ in parity (``T_RC`` 3 and 4, ``T_REFI``
402 and 438, ``T_RFC`` 21 and 24), holds each channel's ``memN_ready`` low
before its gaps so that the last pick falls 0 to 3 cycles before the limit,
and predicts every request edge from the interface's rules (about 2,100 an
epoch). It fails on both mutants, at every seed from 1 to 12, and passes on
C0's RTL. The draw then caught 28 of 30 over all modules and 19 of 20 in the
control logic.

Three survive. Two are the A0 survivors above in the same RTL (the register
port's recovery flag, and the return bus select while idle). The third inverts
the clock at the pin of the window matrix's shared gate, so that the short
row segments next to the diagonal's ends load half a cycle early. Their only
reader is an entry's pick, through its candidate flag, which is 0 in that half
cycle for both the entry being inserted and the column that the insert
clears. A lock-step copy of C0's RTL with and without the mutant showed no
difference at any output in all twelve locked runs and the four extra runs.
