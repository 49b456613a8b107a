Runs
====

Each row is one run of the flow on the full-size design, at 8 threads. Slack is
setup at SS (func mode, ``scan_en`` left free as in the flow) and hold at SS and
FF, from the flow's own reports with extracted parasitics at the final stage
and estimated ones before it. Overflow is in global-route tracks, before and after the
incremental routing of repair; detailed routing cleared it. Area is the standard cells and taps over the core
(the macros add 26,302 um2). The records below the table say what each run
decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - GR overflow
     - DRC
     - Utilization
   * - d96-1
     - 96
     - final
     - 128,484
     - -30.4
     - -41.2
     - 12.8 / 7.6
     - 476
     - 0
     - 78%
   * - d80-1
     - 80
     - final
     - 109,394 after CTS
     - -27.8
     - -27.8
     - 6.8 (min)
     - see record
     - 0
     - 75.1%

   * - d80-3
     - 80
     - final
     - 112,010
     - +11.7
     - 0
     - 17.5 / 5.8
     - 111, 499 after repair
     - 0
     - 66.0%
   * - d80-4
     - 80
     - final, sign-off
     - 112,010
     - +11.7
     - 0
     - 17.5 / 5.8
     - 111, 499 after repair
     - 0
     - 66.0%
   * - base
     - 80
     - final (d80-4 rebuilt)
     - 112,010
     - +11.7
     - 0
     - 17.5 / 5.8
     - 111 after repair
     - 0
     - 66.0%
   * - c1
     - 80
     - final
     - 109,455
     - +14.5 (global route)
     - 0
     - 15.8 / 7.4 (global route)
     - not kept
     - 0
     - 65.6%
   * - c2
     - 80
     - final
     - 110,008
     - +11.4 (global route)
     - 0
     - 21.2 / 7.9 (global route)
     - 125 after repair
     - 0
     - 65.7%
   * - c3
     - 80
     - final, sign-off
     - 110,555
     - +19.8
     - 0
     - 21.0 / 8.0 (global route)
     - 139 after repair
     - 0
     - 65.7%
   * - c4
     - 80
     - final, sign-off, B0
     - 110,517
     - +39.8
     - 0
     - 21.2 / 8.0 (global route)
     - 134 after repair
     - 0
     - 65.7%
   * - c5
     - 80
     - final (c4 with 2 um M9 straps), grid checks, B0
     - 110,517
     - +39.8
     - 0
     - as c4
     - as c4
     - 0
     - 65.7%
   * - c5 sign-off
     - 80
     - ``make signoff`` from a clean clone: A0, B0, sign-off of both
     - 110,517
     - +43.0 (sign-off)
     - 0
     - 20.7 / 8.0 (sign-off)
     - as c4
     - 0
     - 65.7%
   * - 1.0.1 rc1 sign-off
     - 80
     - ``make signoff`` from a clean clone on the patched RTL: A0 (c5), B0
       with the reset ECO on the nearest reset nets, sign-off of both
     - 110,517
     - +43.0 A0, +9.5 B0 (sign-off)
     - 0
     - 20.7 / 8.0 A0, 15.7 / 3.0 B0 (sign-off)
     - as c4
     - 0
     - 65.7%
   * - 1.0.1 sign-off
     - 80
     - ``make signoff`` from a clean clone on the patched RTL: A0 (c5), B0
       with the reset ECO on timed reset nets, sign-off of both
     - 110,517
     - +43.0 A0, +43.0 B0 (sign-off)
     - 0
     - 20.7 / 8.0 A0, 15.7 / 3.0 B0 (sign-off)
     - as c4
     - 0
     - 65.7%
   * - c0-k0
     - 80
     - final: C0 steps 1 to 4, no trial buffers kept by the placer
     - 132,954
     - +44.7 (sign-off)
     - 0
     - 3.8 at FF (sign-off)
     - 307 after repair
     - 0
     - 68.9%
   * - c0-5
     - 80
     - final: arrival data gated, ``present`` gated with the reset
     - 133,732
     - -77.8 (sign-off)
     - -1,216
     - -2.0 at FF (sign-off)
     - 
     - 0
     - 
   * - c0-6
     - 80
     - final: the reset taken an edge late, routed repair
     - 135,963
     - +40.2 (sign-off)
     - 0
     - 7.3 at FF (sign-off)
     - 350 after repair
     - 0
     - 69.2%
   * - c0-8
     - 80
     - final: arrival data by multiplexer, the timing constants' gate;
       C0's layout of record, whole sign-off
     - 138,703
     - +17.2 (sign-off)
     - 0
     - 19.2 / 5.0 (sign-off)
     - 259 after repair
     - 0
     - 69.7%
   * - 1.1 sign-off
     - 80
     - ``make signoff`` from a clean clone: A0 (c5), B0, C0 (c0-8), sign-off
       of all three
     - 110,517 A0, 138,703 C0
     - +43.0 A0, +43.0 B0, +17.2 C0 (sign-off)
     - 0
     - 20.7 / 8.0 A0, 15.7 / 3.0 B0, 19.2 / 5.0 C0 (sign-off)
     - as c4; C0 as c0-8
     - 0
     - 65.7% A0, 69.7% C0
   * - c0-10
     - 80
     - final: c0-8 with the exit's ``cell_data`` behind eight gates (a
       trial, not in C0's RTL)
     - 134,868
     - -49.0
     - -881
     - +3.6 (flow)
     - 
     - 0
     - 69.1%
   * - a0-r3
     - 80
     - final: the mended refresh schedule, ``IDLE`` held for ``T_RC``
     - 113,412
     - +39.0 (sign-off)
     - 0
     - 7.7 at FF (sign-off)
     - 
     - 0
     - 66.6%
   * - a0-r4
     - 80
     - final: transitions repaired again after the timing repair on global
       routes; SIGNOFF PASS, one clock pin at 90.06 ps
     - 113,426
     - +38.9 (sign-off)
     - 0
     - 13.4 / 7.7 (sign-off)
     - 
     - 0
     - 66.5%
   * - a0-r5
     - 80
     - final: a0-r4 with the clock-net transition step after detailed
       routing (one tree buffer sized up); A0's layout, SIGNOFF PASS
     - 113,426
     - +38.9 (sign-off)
     - 0
     - 13.4 / 7.7 (sign-off)
     - 
     - 0
     - 66.5%
   * - c0-16
     - 80
     - final: C0 on the mended refresh schedule; C0's layout
     - 134,887
     - +27.2 (sign-off)
     - 0
     - 21.7 / 7.1 (sign-off)
     - 
     - 0
     - 69.1%

The routed picture ``pfb_final.png`` is made by ``flow/picture.tcl`` from the
final DEF of a0-r5 (``make`` writes it to ``build/pfb/final/pfb.png``), and
``pfb_c0_final.png`` from that of c0-16. The pictures leave out the M9
straps.

Records
-------

- :doc:`d96-1` the first full pass, through GDS
- :doc:`window_depth` the choice of ``WINDOW_DEPTH``
- :doc:`d80-1` the pass at depth 80 that sized the outline
- :doc:`d80-3` timing closed in the flow
- :doc:`signoff-d80-4` the first whole sign-off run
- :doc:`mutants` the surviving mutants and the tests that kill them
- :doc:`clock` the clock tree: what the skew and macro lead really were, and
  the LVT tree (base, c1, c2, c3)
- :doc:`ir` where the static drop was, and the wide M8 and M9 grid
- :doc:`signoff-c3` the sign-off run on c3, stopped early, and the clock
  chain on the root net
- :doc:`signoff-c4` the sign-off runs of A0 and B0 on c4, and the grid
  checks on c5
- :doc:`signoff-c5` ``make signoff`` from a clean clone: both revisions
  signed off
- :doc:`b0-eco` the B0 ECO on the A0 layout
- :doc:`throughput` the random-spread throughput and the step from depth 72
  to 80
- :doc:`buffers` the buffers and inverters by source
- :doc:`power` the block's power by cell group, and what the sign-off power
  figure counts
- :doc:`four_state` the four-state traffic check, the unknown sources it
  found, the RTL ECO and B0's reset ECO
- :doc:`views` the scan shift timing models and their comparison with the
  block's own timing
- :doc:`signoff-1.0.1-rc1` the first ``make signoff`` of release 1.0.1,
  superseded since B0's reset ECO then cut its setup slack to +9.5 ps
- :doc:`signoff-1.0.1` ``make signoff`` of release 1.0.1 from a clean clone
- :doc:`power_breakdown` the standard-cell power by unit, clocking and repair
  tree, B0 and C0
- :doc:`c0` the C0 power-recovery layouts, what each fix saved, and C0's
  sign-off
- :doc:`signoff-1.1` ``make signoff`` of release 1.1 from a clean clone: A0
  and B0 signed off, C0 open on its power goal
- :doc:`refresh` the mended refresh schedule: its three faults, the bench
  runs before and after, the layouts a0-r1 to a0-r4 and c0-11 to c0-16, the
  transition fixes of A0 and B0, and their sign-off
- :doc:`a0-r5` A0's clock nets held to 90 ps: the clock-net check, the flow
  step after detailed routing, and the sign-off of A0 and B0 on a0-r5
