Throughput
==========

The block must sustain one fetch every three cycles (3.0 cycles per fetch) with
decisions spread over the 64 banks, the memory always ready and the reset
timing values. Two testbench runs measure it over two refresh intervals
(17,160 cycles), starting 256 cycles after the fetch hold, with one decision
offered at every edge:

- ``+test=workload`` hands the decisions to the banks in strict turn: decision
  *n* goes to channel *n* mod 4, and within its channel to bank *(n / 4)* mod
  16 of the 16 (bank group in the low two bits). It prints ``FIGURE cycles_per_fetch``, the figure that the goal check
  reads.
- ``+test=spread +seed=7`` draws each decision's channel, bank group and bank at
  random from the seed, so the banks are chosen uniformly. It prints ``FIGURE
  spread_cycles_per_fetch``, which the sign-off command reports as
  ``bench_spread_cycles_per_fetch`` and keeps apart from the goal.

Both figures at the frozen depth of 80 meet the goal. They come from the bench
check of ``signoff run signoff/pfb.toml --only bench,coverage,mutants -j 4
--out build/signoff/tb-mutants`` on 2026-12-20 (Verilator):

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Cycles per fetch
     - Goal
   * - ``+test=workload``
     - 1 (default)
     - 2.219
     - 3.0
   * - ``+test=spread +seed=7``
     - 7
     - 1.686
     - 3.0

The spread's figure hardly depends on its seed. Seeds 1 to 8 of
``+test=spread`` in the simulator on 2026-12-20 gave 1.647 to 1.686.

Both figures are a little pessimistic. The interval starts at edge 1,280 after
the reset, but the register set-up before the enable takes until edge 1,544,
so the first 264 of the 17,160 cycles carry no decisions. Over the 16,896
cycles with decisions the same transfers give 2.185 for the workload and 1.660
for the spread (simulator, 2026-12-20). We left the measurement as it was, so
that the workload's figure stays comparable with the depth record.

Why the workload steps between depths 72 and 80
-----------------------------------------------

The depth record (Window depth) gave 2.932 cycles per fetch at depth 72 and
2.219 at 80. We ran the workload and the spread at both depths in the
simulator on 2026-12-20, with ``WINDOW_DEPTH`` overridden for the run, and
sampled the window's own registers at every edge of the measured interval
that carries decisions (16,896 cycles). A channel counts as ready in a cycle when the pick may grant
it (open, with no grant, waiting request or transfer of its own). Values are
given for channels 0 / 1 / 2 / 3.

.. list-table::
   :header-rows: 1

   * -
     - Workload, 72
     - Workload, 80
     - Spread, 72
     - Spread, 80
   * - Cycles per fetch
     - 2.932
     - 2.219
     - 1.690
     - 1.686
   * - Edges with the window full
     - 65%
     - 53%
     - 39%
     - 39%
   * - Decisions entering the window (of about 4,200 each)
     - 1001 / 1679 / 1642 / 1614
     - 1781 / 1872 / 1436 / 2919
     - 2524 / 2593 / 2534 / 2608
     - 2549 / 2603 / 2529 / 2627
   * - Grants
     - 986 / 1629 / 1615 / 1576
     - 1756 / 1794 / 1438 / 2697
     - 2494 / 2570 / 2490 / 2559
     - 2513 / 2583 / 2472 / 2568
   * - Ready cycles with no eligible entry
     - 91 / 79 / 80 / 81%
     - 76 / 75 / 84 / 2%
     - 39 / 27 / 40 / 33%
     - 36 / 25 / 42 / 30%
   * - Ready cycles with no entry at all
     - 91 / 79 / 80 / 81%
     - 76 / 74 / 84 / 0.1%
     - 4 / 5 / 8 / 7%
     - 3 / 2 / 5 / 3%
   * - Eligible entries in a ready cycle, mean
     - 1.2 / 3.8 / 2.9 / 2.0
     - 2.4 / 4.3 / 1.2 / 11.3
     - 3.5 / 6.1 / 3.6 / 4.8
     - 4.4 / 7.2 / 3.6 / 6.0

The pick is not what holds the workload back. Whenever a ready channel has
nothing to pick in the workload, it has no entry in the window at all, so no
entry is waiting for its bank timing. The channels starve while the window is
full of other channels' entries.

The cause is the way a full window refills. One decision a cycle is more than
the channels can fetch (tFAW alone caps a channel at one fetch in six cycles),
so the window is full for half the run or more, and a decision that arrives
then is dropped. An entry is freed only by a grant (or a guard drop), and the
next decision to arrive takes it. In the workload that decision's channel is
set by the edge number, not by the channel that freed the entry, and grants
follow the fixed rhythm of the pick pipeline and the activate timers. So the
hand-over of freed entries between channels falls into a fixed pattern, and
which pattern it settles into depends on the window's occupancy, that is on
its depth. We counted, for every refill of a full window, the channel whose
grant freed the entry and the channel that got it:

- At 72, none of the 3,221 refills whose entry one channel's grant had freed
  went back to that channel. Every grant hands its entry to another channel,
  so each channel's entries drain away while another's pile up, and every
  channel spends 79 to 91% of its ready cycles empty.
- At 80, channel 3 got back 562 of the 1,282 entries that its own grants
  freed. It keeps a backlog, is empty in 0.1% of its ready cycles and fetches
  2,697 times, one fetch in 6.3 cycles, close to the tFAW limit. The other three
  channels starve as at 72.

That one channel is the step: 7,685 grants at 80 against 5,806 at 72 in the
same interval.

The random spread offers the same load, but each arriving decision belongs to a
channel drawn at random, so freed entries go to the channels in proportion and
no pattern forms. Its ready channels are empty in only 2 to 8% of their ready
cycles. What stops them is bank timing, with 3.5 to 7 eligible entries on
average when they do pick, and the depth hardly matters. The same runs over
the accepted depths show the difference:

.. list-table::
   :header-rows: 1

   * - Depth
     - Workload
     - Spread, seed 7
   * - 48
     - 3.025
     - 1.785
   * - 64
     - 2.962
     - 1.708
   * - 72
     - 2.932
     - 1.690
   * - 76
     - 2.535
     - 1.690
   * - 80
     - 2.219
     - 1.686
   * - 84
     - 2.356
     - 1.669
   * - 88
     - 2.813
     - 1.668
   * - 96
     - 2.307
     - 1.655
   * - 112
     - 2.510
     - 1.632

The workload's figures at 64, 72, 80 and 96 match the depth record. They jump
with the depth, while the spread falls steadily and meets the goal with a
large margin at every depth. The margin of the workload's figure at 80 rests on
channel 3 locking into its own refills, which a small change of timing could
undo, as the step from 80 to 88 shows.

The per-channel counts come from a probe of the window's registers that ran
beside the testbench in the simulator. It is not part of the testbench, which
only watches the ports. Not checked: other seeds of the workload (its decision
pattern has no seed, and the memory's return delays do not reach the pick),
and depths with the pattern started at another edge.
