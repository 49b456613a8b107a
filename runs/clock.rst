Clock tree
==========

Run d80-4's record gave 122 ps of ``clk`` skew (insertion 195 to 317 ps) and a
macro clock lead of 47 ps at SS, against the project's 60 ps aim for skew and
the specification's 80 ps lead at SS (45 ps at FF). Reading which branches were
late showed first that the figures were wrong.

Cause
-----

``scripts/clock_targets.tcl`` timed the routed layout with parasitics that
OpenROAD had extracted in the same session. The timer did not use them: the
tree read 283 ps at SS, where sign-off's own path reports put the flip-flops'
clock at about 480 ps (its FF hold report of the d80-4 rebuild has the clock at
a return queue register at 233 ps, FF). Read back from a SPEF file, the same
extraction gives sign-off's figures. The check also counted the eighteen macro
clock pins among the flip-flops, so the macros' intended early clock showed as
skew. Both are fixed (commit "Own checks read extracted parasitics back,
measure the flops apart from the macros, and put the port budgets on the built
tree"), and the runs below were measured again with the fixed check.

With the wires in, the tree of d80-4 had 51 ps of skew across the flip-flops,
within the aim, and its macros led by 84 ps. A first reading without wires had
also suggested that the tree builder's placement estimate (402 ps at SS in run
c1) was far too slow and that the SRAM delay chains sized against it came out
late. Run c2 tried taps three buffers from the port instead of delay chains, on
that reading: the macros led by 120 to 165 ps at the tree, which would have
cost every path into a macro, and the change was taken back once the fixed
check showed that c1's estimate (402 ps) matched its routed tree (403 ps).

Changes
-------

- LVT buffers for the tree (``CTS_BUF_LIST``). The first Vt named in
  ``ASAP7_USE_VT`` gave RVT, and the tree took 491 ps at SS. The 5% derate acts
  on the branches that two registers do not share, so a shorter tree leaves
  less skew for it.
- The tree is built with M5's wire resistance (19 ohm/um) in place of the
  platform's clock estimate of 51 ohm/um. The routed clock nets of run base
  average about 23 ohm/um over M2 to M7.

Figures
-------

All from ``scripts/check_targets.py clock`` with extracted parasitics. Base is
the d80-4 flow rebuilt unchanged; c3 is the closing run (c1's tree with the new
power grid).

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion SS (ps)
     - Skew SS / FF (ps)
     - Macro lead SS / FF (ps)
     - Hold buffers
     - Setup SS (ps)
   * - base (d80-4 rebuild)
     - 472.5 to 523.7, mean 491.3
     - 51.2 / 32.8
     - 83.9 / 43.5
     - 8,463, 4.17%
     - +19.0 (sign-off)
   * - c1 (LVT tree, M5 wires)
     - 383.5 to 423.1, mean 402.6
     - 39.7 / 27.4
     - 88.2 / 55.5
     - 5,708, 2.88%
     - +14.5 (global route)
   * - c3 (c1 with the new grid)
     - 413.3 to 449.2, mean 428.4
     - 35.9 / 27.5
     - 89.3 / 56.5
     - 5,954, 2.94%
     - see its sign-off record

The macro leads of c1 by macro are 74.6 to 105.9 ps at SS and 44.5 to 66.8 ps
at FF. The 60 ps aim for skew stands: the tree meets it with room at both
corners.
