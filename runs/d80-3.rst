d80-3: timing closed in the flow
================================

The full pass at ``WINDOW_DEPTH`` 80 on the refitted outline, with the
scheduler's registered candidate flags and per-entry age rows, the port-timed
clock gates removed, and no multicycle exception left in the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Utilization
   * - place
     - +35.2
     - 0
     - 20.6 / -9.5
     - 103,111
     - 64%
   * - cts
     - +12.6
     - 0
     - 16.4 / 6.4
     - 108,827
     - 65%
   * - global route
     - +9.3
     - 0
     - 17.5 / 5.8
     - 112,010
     - 66%
   * - final
     - +11.7
     - 0
     - 5.8 (FF)
     - 112,010
     - 66.0%

Setup closes at SS in the flow's own extracted timing, with every hold path at
least 5.8 ps positive at FF, so the A0 hold margin of 5 ps for B0 holds here.
The router left no violation and found no antenna violation. Synthesis gave
75,029 cells and 20,710 flip-flops. Of the 112,010 routed standard cells,
53,274 are buffers and inverters, which is why the count stays far above
80,000. 14,442 of them are inverters from synthesis, and the rest come from
repair, the clock tree, hold fixing and the scan_en tree (see :doc:`buffers`).

The whole sign-off run on this database could not read the final netlist: the
scan_en tree's buffers and their nets had the same names, which Yosys refuses,
so crossings, equivalence and the other netlist checks stopped. The stitch
script now names the nets apart (run d80-4).
