Mutants
=======

The sign-off command's mutant check on the RTL at commit "Self-checking
testbench, reference model and directed cases" passed both bars (30 mutants over
all modules, 20 more in control logic) in 5.6 minutes. Six mutants survived,
and each needs a better test. None has one yet, and the reasons below are
from reading the RTL, not from runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the testbench misses it
   * - ``pfb_reg_cdc.sv:48``, ``~core_recovering_seen`` stuck at 1
     - The flag that keeps the register port from starting an access after a
       core reset (review case C2). The hazard it guards needs the core's
       acknowledge to be cleared in the few ``reg_clk`` cycles between its rise
       and the front end seeing it, and no run hits that window.
   * - ``pfb_reg_cdc.sv:85``, ``host_req`` inverted in the ``reg_rdata`` hold
     - ``reg_rdata`` is only compared while ``reg_ack`` is high.
   * - ``pfb_bank_timers.sv:195``, ``start_value[7]`` stuck at 0 in
       ``start_value >= stop_value``
     - A refresh phase whose start lies past the pick stop needs ``T_REFI``,
       ``T_RFC`` and ``T_RC`` settings that no run writes.
   * - ``pfb_bank_timers.sv:105``, ``rc_reload == 0`` stuck at 0
     - Only matters for ``T_RC`` of 4 or less, which no run sets.
   * - ``pfb_clock_gate.sv:9``, a timer phase gate's clock inverted at the
       register port's read gate
     - Not analysed yet.
   * - ``pfb_return.sv:214``, ``|next_select`` stuck at 1 in ``bus_select``
     - Not analysed yet. The select is probably only read when a write
       happens, so a select held on an empty queue would show nowhere at the
       ports.
