d80-1: the pass that sized the outline
======================================

The first full pass at ``WINDOW_DEPTH`` 80, with the scheduler RTL as first
written and the outline still from the plan's estimate (283 x 203 um). It
routed with no router violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
   * - place
     - +15.0
     - 0
     - 23.4 / -8.7
   * - cts
     - -61.0
     - -105.8
     - 17.2 / 7.1
   * - global route
     - -57.3
     - -62.7
     - 13.6 / 6.5
   * - final
     - -27.8
     - -27.8
     - 

Synthesis gave 70,851 cells. After the clock tree there were 109,394 standard
cells, and the final utilization was 75.1% against 66%. The one failing final
path was the one of d96-1, ``rst_n`` into the static registers' clock gate,
which the RTL had not dropped yet in this run.

The routed standard cells and taps took about 16,800 um2, where the plan had
estimated 11,500. The outline was refitted to that area at 66% and 1.4:1, which
gives a 302.4 x 216 um core, and the buffer array moved with the east edge.
