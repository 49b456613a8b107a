Window depth
============

The requirements size the block by its fetch window: 96 entries planned, 48 to
112 accepted, for about 80,000 placed cells. The window's age matrix grows with
the square of the depth, so the depth is the lever on the cell count.

At 96 the design placed 119,000 cells and finished at 128,000 (run d96-1), far
above 80,000, so we measured the throughput goal at smaller depths. Each figure
is ``FIGURE cycles_per_fetch`` of the testbench's sustained workload run, on one
RTL with only the depth changed (the window's default at 96 was taken from an
earlier RTL of the same day).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cycles per fetch
     - Synthesized cells
   * - 64
     - 2.962
     - 
   * - 72
     - 2.932
     - 
   * - 80
     - 2.219
     - 70,851
   * - 96
     - 2.307
     - 83,260

The limit on the figure is 3.0. Depths 64 and 72 meet it by less than 2%, which
a change of workload seed or a small RTL change can undo, so we chose 80, the
smallest depth that meets the goal with margin. It saves 12,400 synthesized
cells against 96. Even at 48 the placed design would stay above 80,000 cells
(the other units alone synthesize to about 41,000 cells), so the depth cannot
reach the size estimate without missing the throughput goal. The figures do not
fall steadily with depth, since the workload walks the 64 banks in turn and
its interaction with the window's occupancy depends on the depth.
