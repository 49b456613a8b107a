Static IR drop
==============

The first whole sign-off run (run d80-4) failed its drop check with 4.57% on
VDD and 4.28% on VSS against the 2% limit, worst at the buffer macro
``u_buffer.g_bank[1].u_high`` (270, 26 um) for VDD and at a repair buffer
(236, 49 um) for VSS. This record finds where the drop is and how the grid was
changed.

Method
------

``scripts/ir_level.tcl`` runs OpenROAD's static analysis on a routed DEF with
the instance power of a sign-off power run (its ``power/instances.tsv``, plus
the specification's 3.5 and 2 mW for each macro), the kit's sheet and cut
resistances and the bump sites of ``signoff/pfb.toml``. The power run already
gives each macro its Liberty power of about 3.1 mW, so this analysis, like the
sign-off drop check, takes each macro at its Liberty power plus the
specification's figure. That counts the macros twice, about 149 mW for the
block against 93.5 mW on c5 with the macros at the specification's figures
alone (Power by cell group), and every drop in this record is taken that way.
On the d80-4 rebuild (run base below) it gives 31.98 mV, 4.57%, the sign-off
figure to the digit.
``scripts/ir_levels.py`` then runs it once more for each layer and cut level
with that level's resistance divided by 1,000. The fall of the worst drop says
how much that level carries. The levels are not independent: an ideal M5 also
shorts the vertical spreading that M7 and M9 do, so the falls add up to more
than the drop. The array is the box of the sixteen buffer macros (x 105.6 to
286.6 um, y 2.2 to 191.5 um), the logic is the rest.

Where the drop was
------------------

Run base, sign-off power run ``--only power,ir`` on 2026-12-20 (worst VDD
31.98 mV, array 31.98, logic 30.99; worst VSS 29.95 mV, array 29.95, logic
29.40). Fall of the worst drop, in mV, with each level ideal:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD, array
     - VDD, logic
     - VSS, array
     - VSS, logic
   * - M1 rails
     - 0.27
     - 0.73
     - 0.82
     - 1.06
   * - V1
     - 0.11
     - 0.52
     - 0.65
     - 0.44
   * - M2 rails
     - 0.28
     - 0.72
     - 0.84
     - 1.08
   * - V2, V3
     - 0.00
     - 0.15
     - 0.36
     - 0.17
   * - M4 (macro pins)
     - 3.72
     - 4.18
     - 1.50
     - 2.39
   * - V4
     - 0.58
     - 0.52
     - 0.51
     - 0.37
   * - M5 straps
     - 9.15
     - 13.08
     - 6.59
     - 8.76
   * - V5
     - 0.25
     - 0.15
     - 0.16
     - 0.14
   * - M6 straps
     - 6.82
     - 7.53
     - 5.60
     - 7.17
   * - V6
     - 0.15
     - 0.12
     - 0.12
     - 0.12
   * - M7 straps
     - 12.05
     - 14.54
     - 10.68
     - 12.22
   * - V7
     - 0.43
     - 0.42
     - 0.32
     - 0.34
   * - M8 mesh
     - 9.98
     - 10.72
     - 8.38
     - 10.29
   * - V8
     - 0.61
     - 0.61
     - 0.87
     - 0.87
   * - M9 mesh
     - 20.23
     - 21.43
     - 19.78
     - 18.86

The cuts and the rails carry little. The drop is spreading in the straps, and
above all in M9 and M8, which fed the whole block from 1.6 um straps 21.6 um
apart: with M9 ideal the worst VDD drop falls from 32.0 to 11.8 mV. The array
and the logic differ little, since the analysis spreads about 2.2 W/mm2 over
the whole block and each buffer macro's load of about 6.6 mW (3.1 mW from
Liberty and the specification's 3.5 mW) comes in over 62 M4 bars. The east edge
had no bump column at all: ``scripts/bump_sites.py`` stopped the 40 um grid at
the last M9 strap (x 290.6 um), so the site at x 300 um, inside the 306.7 um
die, was left out, and the south-east macros were fed from x 269 um. That was a
fault of the generator and not the specification's feed model, which puts the
bumps over the whole block.

Grid trials
-----------

Each trial rebuilt the grid on run base's placement and routing (pdngen on the
routed DEF) and analysed it with the same power and the corrected bump sites.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - d80-4 grid, sign-off bump sites
     - 4.57%
     - 4.28%
   * - d80-4 grid, bump column at x 300 um
     - 4.07%
     - 3.57%
   * - M8 2.0 um at 6.0 um, M9 4.4 um at 10.8 um, V8 every 0.114 um
     - 1.28%
     - 1.11%
   * - as above, M7 straps twice as dense
     - 1.25%
     - 1.09%
   * - M8 2.0 um at 6.0 um, M9 4.4 um at 10.8 um, V8 every 0.5 um (runs c2
       to c4)
     - 1.33%
     - 1.17%

M8 and M9 carry no signal, so they were made nearly all metal: M8 at its 2 um
maximum width with 1 um gaps, M9 4.4 um wide with 1 um gaps (which the rule
deck later refused, see below). Denser M7 straps
gained 0.03 points and would take signal tracks, so M5 to M7 stay as they were.
A V8 array every 0.5 um (36 cuts a crossing) costs 0.05 points against the
densest one and has a sixth of its cuts.

Signal tracks and routing
-------------------------

The grid on M5 to M7 is unchanged: its straps and their spacing take about 7% of
the M5 tracks, 14% of M6 and 12% of M7. Global routing ended with 111 tracks of
overflow in run base and 125 in run c2, the first run with the new grid (its
clock tree differs too), and detailed routing of c2 left no violation.

Sign-off and the M9 width
-------------------------

The whole sign-off run on run c4 passed the drop check at 1.04% on VDD and
1.04% on VSS (``ir/VDD.log``, ``ir/VSS.log``), and the own analysis on the same
layout and power gives the same two figures. Its DRC check failed, though, on
the 4.4 um M9 straps::

    FAIL  drc          3 of 4 items passed, 5915 s
            fail rule/M9.W.5: 53 of 'Max. width of M9 : 2000nm' at (84.16, 110.16) in pfb, ... ; stock blocks have none

The technology LEF gives M9 no maximum width, but the rule deck limits it to
2 um, as the LEF does for M8. M9 now has M8's straps, 2 um wide with 1 um gaps
(run c5). On c4's placement and power the own analysis gives 1.38% on VDD and
1.46% on VSS for that grid, against 1.04% with the wide straps.

