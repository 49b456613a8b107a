Scan shift timing views
=======================

The hand-off views had Liberty models of the functional mode only, so the top
had no model to time scan at the 10 ns shift clock. ``make views`` now also
writes a scan shift model of each revision at SS, TT and FF
(``pfb_shift_ss.lib``, ``pfb_shift_tt.lib``, ``pfb_shift_ff.lib``, with
libraries of the same names). Each is written in a session of its own from the
revision's model SDC without its ``set_driving_cell`` lines, as the functional
models are from the functional SDC. ``make views-compare`` times the scan arcs
on the routed block with the same SDC and sets them beside the model
(``flow/views_compare.tcl``).

Model SDC and scan_en
---------------------

The scan shift SDC holds ``scan_en`` at 1 with ``set_case_analysis``, so the
first shift models had no ``scan_en`` arc, and the top could not time the
change between shift and capture. Dropping the case analysis from the copy
that the models read was tried first, and the comparison failed on it.
``scan_en`` has its input delay against ``clk`` only, so its paths to the SE
pins of the ``reg_clk`` flip-flops fell under the shift SDC's 909 ps bound
from ``clk`` to ``reg_clk``, and the hold of those paths is false in that SDC.
A session on A0 at SS with that SDC found these paths (transition, clock,
check, number of paths, then launching clock, slack and endpoint)::

    fall reg_clk max: 1 {clk -4005.821777 {u_reg_cdc.reg_rdata[20]$_SDFFE_PP0P_/SE}}
    fall reg_clk min: 0

Each revision now has a model SDC beside its mode SDCs
(``pfb_shift_model.sdc`` for A0, ``pfb_b0_shift_model.sdc`` for B0). It sources
the revision's scan shift SDC and then:

- removes the case analysis on ``scan_en``,
- adds an input delay on ``scan_en`` against ``reg_clk`` (4000 ps late, 0 ps
  early, as on the other ``reg_clk`` inputs) beside the one against ``clk``,
- declares false the paths from ``scan_en`` launched on one clock to the
  flip-flops of the other, since ``scan_en`` is a mode select and not a
  crossing.

Only the shift models and their comparison read it. The SDC views for the top
are still written from the scan shift SDCs, and the copies in
``build/views/sdc`` again leave out only the ``set_driving_cell`` lines.

The comparison then failed once more, on the reported side. It had taken the
required time stored at the port, and with both clocks' flip-flops behind
``scan_en`` that time is the worst over both, false paths notwithstanding. At
A0 SS the reported setup against ``reg_clk`` came out as 748.4 / 779.4 ps
against the model's 463.4 / 485.9 ps. The script now takes the required time
of the path itself (its arrival at the port plus its slack) and checks that
the path starts and ends on the clock of the arc. The figures of the
``scan_in`` and ``scan_out`` arcs did not change with this.

.. list-table::
   :header-rows: 1

   * - Shift model
     - ``scan_en`` arcs
     - Other arcs
   * - From the scan shift SDC
     - none
     - as the functional model
   * - From the model SDC
     - setup and hold, rising and falling, against ``clk`` and ``reg_clk``
     - unchanged to 0.16 ps

Build
-----

We built the six shift models and the comparisons, on the routed A0
layout and the B0 ECO layout as they stand in ``build/``. The layout databases,
DEF and GDS files of both revisions were given to make with ``-o``, so that
none of their own rules ran::

    make -j 2 VIEWS_THREADS=4 <-o for each layout file> build/views/{a0,b0}/pfb_shift_{ss,tt,ff}.lib
    make -j 2 VIEWS_THREADS=4 <-o for each layout file> views-compare

The SPEF files were not extracted again. The functional models were out of
date as well, since their rule depends on ``tools/views.mk`` and on every SDC
copy, so we wrote them again with the same command, and all six came out byte
for byte the same as before. The shift models were then removed and both
targets run once more for the times below, which took 48.5 s and 23.5 s, two
sessions side by side at four threads each. Other layout runs shared the
machine, and the sessions took about half as long again as in the first build
of these views. After a last change to comments in the model SDCs and the
comparison script, all twelve models and six comparisons were written once
more, and every file came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Session
     - A0 (s)
     - B0 (s)
   * - Shift model, SS
     - 15.2
     - 15.6
   * - Shift model, TT
     - 15.3
     - 16.9
   * - Shift model, FF
     - 16.8
     - 16.4
   * - Comparison, SS
     - 7.9
     - 7.7
   * - Comparison, TT
     - 7.9
     - 7.7
   * - Comparison, FF
     - 7.7
     - 7.5

Comparison
----------

Each comparison session reads the corner's libraries, the routed database, its
SPEF and the same model SDC that the model was written from, and finds the
worst path through each port for a rising and a falling input or output. The
setup and hold of an input are taken as the model gives them, from the time
required at the port relative to the capturing clock edge there. A
clock-to-output figure is the arrival at the port after the launching edge.
The model's tables are read at the session's own clock and data transitions
(0 ps, since the SDC has no driving cells) and at the 5 fF output load.

The table gives A0 as rise / fall pairs, from
``build/views/compare/a0/shift_{ss,tt,ff}.txt``.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Model (ps)
     - Report (ps)
     - Difference (ps)
   * - ``scan_in[0]`` setup to ``clk``
     - SS
     - -114.8 / -108.0
     - -89.8 / -83.0
     - 25.0 / 25.0
   * -
     - TT
     - -103.5 / -105.0
     - -78.5 / -80.0
     - 25.0 / 25.0
   * -
     - FF
     - -100.5 / -101.5
     - -75.5 / -76.5
     - 25.0 / 25.0
   * - ``scan_in[0]`` hold to ``clk``
     - SS
     - 220.2 / 226.7
     - 225.2 / 231.7
     - 5.0 / 5.0
   * -
     - TT
     - 179.0 / 189.5
     - 184.0 / 194.5
     - 5.0 / 5.0
   * -
     - FF
     - 159.2 / 168.9
     - 164.2 / 173.9
     - 5.0 / 5.0
   * - ``clk`` to ``scan_out[0]``
     - SS
     - 635.5 / 642.8
     - 671.0 / 677.7
     - 35.5 / 34.9
   * -
     - TT
     - 460.1 / 461.1
     - 485.2 / 485.8
     - 25.2 / 24.7
   * -
     - FF
     - 361.4 / 360.5
     - 380.8 / 379.7
     - 19.4 / 19.2
   * - ``scan_in[15]`` setup to ``reg_clk``
     - SS
     - 31.7 / 29.1
     - 56.7 / 54.0
     - 25.0 / 25.0
   * -
     - TT
     - 18.8 / 15.4
     - 43.8 / 40.4
     - 25.0 / 25.0
   * -
     - FF
     - 10.6 / 8.8
     - 35.6 / 33.8
     - 25.0 / 25.0
   * - ``scan_in[15]`` hold to ``reg_clk``
     - SS
     - 0.4 / 13.1
     - 5.4 / 18.1
     - 5.0 / 5.0
   * -
     - TT
     - 4.2 / 15.3
     - 9.2 / 20.3
     - 5.0 / 5.0
   * -
     - FF
     - 4.5 / 15.9
     - 9.5 / 20.9
     - 5.0 / 5.0
   * - ``reg_clk`` to ``scan_out[15]``
     - SS
     - 188.0 / 191.1
     - 200.9 / 203.6
     - 12.9 / 12.4
   * -
     - TT
     - 129.1 / 129.4
     - 137.7 / 137.8
     - 8.6 / 8.4
   * -
     - FF
     - 95.6 / 95.2
     - 101.7 / 101.3
     - 6.2 / 6.1
   * - ``scan_en`` setup to ``clk``
     - SS
     - 398.5 / 429.6
     - 423.5 / 454.6
     - 25.0 / 25.0
   * -
     - TT
     - 269.7 / 294.3
     - 294.7 / 319.3
     - 25.0 / 25.0
   * -
     - FF
     - 199.5 / 220.1
     - 224.5 / 245.0
     - 25.0 / 25.0
   * - ``scan_en`` hold to ``clk``
     - SS
     - 178.5 / 196.9
     - 183.5 / 201.9
     - 5.0 / 5.0
   * -
     - TT
     - 149.5 / 159.3
     - 154.5 / 164.3
     - 5.0 / 5.0
   * -
     - FF
     - 131.4 / 141.9
     - 136.4 / 146.9
     - 5.0 / 5.0
   * - ``scan_en`` setup to ``reg_clk``
     - SS
     - 463.4 / 485.9
     - 488.4 / 510.8
     - 25.0 / 25.0
   * -
     - TT
     - 326.6 / 339.4
     - 351.6 / 364.4
     - 25.0 / 25.0
   * -
     - FF
     - 245.8 / 258.8
     - 270.9 / 283.8
     - 25.0 / 25.0
   * - ``scan_en`` hold to ``reg_clk``
     - SS
     - -282.4 / -268.7
     - -277.4 / -263.7
     - 5.0 / 5.0
   * -
     - TT
     - -200.5 / -193.4
     - -195.5 / -188.4
     - 5.0 / 5.0
   * -
     - FF
     - -155.3 / -147.7
     - -150.3 / -142.7
     - 5.0 / 5.0

The model's setup and hold leave out the clock uncertainty, which the top
applies in its own SDC, so the report is larger by the shift SDC's 25 ps for
setup and 5 ps for hold. The model's delay arcs carry no derate, while the
report puts the 1.05 late derate on every cell and wire of the clock and data
path, so the clock-to-output gap is 5 to 7% of the arc. We checked both causes
at A0 SS in a session of our own. With the uncertainty set to zero, setup and
hold matched to 0.1 ps. With the derates unset, the clock-to-output arcs came
within 2.7 to 3.5 ps of the model, while the reported setup and hold moved by
5 to 28 ps, which shows that the model's checks do carry the derates.

The ``scan_en`` figures follow from its buffer tree. At A0 SS the worst setup
path against ``reg_clk`` runs from the port through 11 buffers and inverters
to the SE pin of ``u_reg_cdc.reg_rdata[20]`` in 465 ps, while ``reg_clk``
reaches that flip-flop in 48 ps. The shortest path to a ``reg_clk`` flip-flop
takes about 330 ps against about 60 ps for its clock, so ``scan_en`` may change
up to 282 ps before a ``reg_clk`` edge, and its hold there is negative. The
``clk`` tree is about 380 ps deep, so the hold against ``clk`` is positive
(178.5 ps rising at SS).

B0's tables (``build/views/compare/b0``) give the same figures to 0.1 ps, but
for hold, where the report is larger than the model by B0's 10 ps hold
uncertainty. The views of release 1.0.1, written in the clean clones of both
its runs (``signoff-1.0.1-rc1`` and ``signoff-1.0.1``) from B0 with the reset
ECO, pass the same comparison. Their A0 tables are these, and their B0 tables
differ from these by 0.1 ps at most. The comparison fails where an arc or a path is missing, where a
path starts or ends on another clock than its arc's, or where the difference
passes 30 ps plus 10% of the report. In the first build of these views it
failed as it should on A0's SS model read in an FF session (seven arcs out,
for example ``scan_out[0]`` rising 635.5 ps in the model against 380.8 ps), on
a model whose ``scan_out[0]`` pin had been renamed, and on a missing model
file. In this build, at A0 SS, it failed on a model SDC without the two false
paths (two setup paths from ``scan_en`` to ``clk``, one launched on each
clock), and on one without them and without the ``reg_clk`` input delay (the
setup path against ``reg_clk`` launched on ``clk``). The earlier failures were
not tried again with the changed script.

Clocks
------

The shift models have two clock pins, ``clk`` and ``reg_clk``, the two clocks
of the shift SDC, both at 10 ns. The models' minimum periods all fit, and are
the same as in the models written from the scan shift SDC.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 869.2
     - 623.0 (B0 623.3)
     - 513.5 (B0 513.6)
   * - ``reg_clk``
     - 418.0
     - 284.6
     - 213.2

Models against each other
-------------------------

Every ``scan_in`` and ``scan_out`` port has its setup, hold and
clock-to-output arcs, the fifteen ``clk`` chains against ``clk`` and chain 15
against ``reg_clk``. Every shift model has ``scan_en`` setup and hold against
``clk`` and ``reg_clk``, and no functional model has any arc on ``scan_en``,
since the functional SDC holds it at 0.

We wrote the six shift models from the scan shift SDC once more in a scratch
folder and compared them, table by table, with the new ones. The new models
add the four ``scan_en`` groups and nothing else, and no table moved by more
than 0.16 ps (``min_pulse_width`` of ``clk`` at TT and FF and of ``reg_clk``
at FF, and 0.01 ps on ``mem2_ready`` hold at FF). Apart from the library name and the
``scan_en`` groups, each shift model is the functional model of its revision
and corner to within 0.02 ps in any table. The functional model also marks
``scan_out[6]`` as the same signal as ``scan_out[7]``, a line the shift models
do not have. The timer leaves exceptions with ``-through`` or ``-to`` out of
the models, and the models' input checks do not depend on the clock of the
port delays, so the two false paths shape only the comparison session.

Not run or not checked
----------------------

- ``make views`` as a whole was not run. The LEF, netlist and SDC views in
  ``build/views`` are those of the earlier build, and the next ``make views``
  writes the SDC views again, since their rule reads every file of
  ``constraints``.
- Only chains 0 and 15 were compared, and only the late clock-to-output group.
  The early group (marked by its ``sdf_cond``) and the output transitions were
  not compared.
- The ``scan_en`` arcs were compared at 0 ps transitions only, and only on
  their worst path. The top's own timing of ``scan_en`` with these models was
  not tried.
