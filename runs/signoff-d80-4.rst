signoff-d80-4: first whole sign-off run
=======================================

The whole sign-off command on the routed database of run d80-4
(``WINDOW_DEPTH`` 80, the frozen outline), in both modes. d80-4 is d80-3 with
the scan-enable tree's nets and the macro clock taps' nets renamed apart from
their cells: the run on d80-3 could not read its final netlist ("Cannot add
cell ``\scan_en_tree_0_0`` because a signal with the same name was already
created"), which stopped rtl, structure, crossings, equiv, power, ir, gatesim
and parasitics. d80-4 has the same placement, timing and cell count.

The first pass of this run also failed structure (18 unread inputs,
``reg_wdata[31:14]``) and crossings (1,082 unlisted crossings of the register
port). Both pass now, on the same database, with the register port's crossings
listed as one synchroniser and two qualified schemes and the upper write-data
bits listed as unread (``--only structure,crossings``).

Excerpt of the report (``build/signoff/pfb``)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed   (74004 of the 160000 cells planned)
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.5681 % (at most 2), 32 mV at u_buffer.g_bank[1].u_high.u_macro
            fail drop/VSS: 4.2781 % (at most 2), 29.9 mV at rebuffer12242
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for pfb
    SIGNOFF FAIL pfb (not signed off): 25 passed; failed: structure, crossings, ir, record
    figures: power_mw=149.49 setup_slack_ns=0.019049 hold_slack_ns=0.005491
             die_area_um2=67577 core_area_um2=65318 cell_area_um2=16520

structure and crossings pass since (see above). The static IR drop is more than
twice the 2% limit at the assumed 40 um bumps, worst at the buffer macros of the
south-east, and stands in signoff/pending. The record check needs a whole run
with ``--record``, which this run was not.

Worst slack from the sign-off timing reports (ns)::

    mode   corner  setup   hold
    func   SS      0.0190  0.0123
    func   TT      0.1568  0.0120
    func   FF      0.2255  0.0055
    shift  SS      0.1497  0.0123
    shift  TT      0.4092  0.0120
    shift  FF      0.5515  0.0055

The project's own target checks on the same database (``make check-targets``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization and aspect
     - 66.0%, 1.402:1, pass
   * - SLVT share
     - 7,053 of 112,010 cells, 6.3%, pass
   * - hold buffers
     - 8,463 cells, 688.5 of 16,520 um2, 4.17%, pass
   * - clk insertion
     - 195 to 317 ps, mean 283.5 ps, pass
   * - clk skew
     - 122.1 ps against 60 ps, fail (pending)
   * - macro clock lead
     - 46.9 ps before the mean flip-flop at SS, against 60 to 100 ps, fail
       (pending)
   * - B0 dry run
     - 1 net above 90 ps at SS, 3,685 hold endpoints under 10 ps at FF: at
       least 3,686 instances against 3,610 (3% of 120,361), fail (pending)

The macro clock taps lead by less than the specification sized for B0, and the
A0 hold repair leaves many endpoints between 5 and 10 ps, so B0's extra 5 ps of
hold uncertainty would touch slightly more than 3% of the instances. The A0
flow needs a larger hold margin and a longer macro tap before B0.
