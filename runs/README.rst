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

The routed picture ``pfb_final.png`` is made by ``flow/picture.tcl`` from the
final DEF of d80-4 (``make`` writes it to ``build/pfb/final/pfb.png``).

Records
-------

- :doc:`d96-1` the first full pass, through GDS
- :doc:`window_depth` the choice of ``WINDOW_DEPTH``
- :doc:`d80-1` the pass at depth 80 that sized the outline
- :doc:`d80-3` timing closed in the flow
- :doc:`signoff-d80-4` the first whole sign-off run
- :doc:`mutants` the surviving mutants
