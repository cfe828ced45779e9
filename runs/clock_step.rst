Clock step in a closing round
=============================

``make check-clock-tree`` misses at the aged slow corner on run U's final database: core_clk arrives from 2.818 to
3.594 ns, so skew is 0.776 ns against 0.6 ns and insertion 3.594 ns against 3.5 ns (typical and fast pass). The
first ECO round balances the tree to 0.613 ns of skew (run V's ``10_eco.summary.txt``, the same as run R's), and the
two timing passes after it route every signal net again, which widens it. A closing round keeps every wire that it
does not change, so this trial balances the tree there, in a fifth closing round on run U's fourth. The flow was not
changed; the trial is ``scripts/study_clock_round.sh`` with the step in ``scripts/study_clock_step.tcl``.

Arrivals on run U's final database
----------------------------------

On the hand-off extraction at slow (max RC), the 7,451 core_clk sinks arrive at 2.818 ns at the earliest, 3.208 ns
at the median, 3.508 ns at the 99th percentile and 3.594 ns at the latest. 82 sinks on 20 leaf nets lie above
3.5 ns, 62 of them switch-solver and 20 MAC-engine registers, and 237 sinks on 134 leaf nets lie more than 0.6 ns
before the latest. Of the 31 sinks below 2.9 ns, 14 are the maps' read-data registers.

Step
----

On the round's extraction at slow, before its setup and hold repair, with the late target at 3.45 ns and the skew
budget at 0.55 ns (a margin for the reroute):

#. Each leaf driver with a sink later than the target takes the slowest cell of its family that brings its sinks to
   the target, or else the fastest. The families run from slower to faster: ``sdlclkp_1`` to ``_4``, and the clock
   delay cells through ``clkbuf_1`` to ``clkbuf_16``, since the first round's balance slowed some leaf buffers down
   to delay cells. A change is kept only if the paths captured below keep their setup slack or the round's margin
   (0.1 ns). The drivers of the leaf drivers whose sinks are still late are then treated the same.
#. Registers that arrive more than the budget before the latest sink go behind a clock delay cell of their own, one
   for each leaf net, within their captured paths' hold slack at both corners and their launched paths' setup
   slack above the margin.

Three earlier versions of the step stopped: on a clock cell's dont-touch mark (ODB-0368), on the estimator after a
master swap by odb (EST-0104, replaced by the resizer's ``replace_cell`` and a fresh read of the extraction before
the insertions), and on a net object passed where ``assign_ndr`` takes a name (ORD-1012). The fourth ran through.

Result
------

The trial ran on a copy of run U's folder at 6 threads, beside run V. The step changed 91 tree cells and inserted 94
delay cells, and its estimate before routing was 2.974 to 3.524 ns. The round changed 190 cells, rerouted 366 nets
(333 of them clock or wide nets that a round otherwise keeps) and the 402 trunk nets in one route session, with 0
router violations, 0 antenna nets and no partially annotated driver. On the round's own extraction (flow's figures):

=========================================  ===============  ===============
Figure                                     Run U, round 4   Trial, round 5
=========================================  ===============  ===============
core_clk at slow, earliest to latest (ns)  2.818 to 3.594   2.934 to 3.526
skew at slow (ns)                          0.776            0.592
sinks above 3.5 ns at slow                 82               13
setup at slow, func (ns)                   +0.054           +0.014
hold at slow and fast, func (ns)           +0.190, +0.044   +0.163, +0.049
setup and hold at slow, shift (ns)         +2.931, +0.190   +2.931, +0.206
worst clock-pin slew at typical            0.145 ns         0.1928 ns, 96 pins over the flow's 0.135 ns
=========================================  ===============  ===============

Skew comes within 0.6 ns at slow, but insertion still misses 3.5 ns by 26 ps, the clock-pin slew at typical breaks
the 150 ps limit, and setup falls to +0.014 ns. The latest sinks stay behind switch-solver clock gates that are already
``sdlclkp_4`` (``_94046__part11`` at 3.562 ns and ``_94046__part12`` at 3.555 ns before the route), and the two
branch drivers that the step found above late sinks and could not change, ``clock_mac_area_61`` and
``clock_mac_area_64``, are already ``clkbuf_16``: sizing alone does not bring those sinks under 3.5 ns.
The slew misses follow from cells that the step weakened, such as delay cells swapped for ``clkbuf_1``, and from
delay cells on registers, since the step bounds the slew of neither at the typical corner.

The step is not in the flow.

Not run
-------

* Sign-off and the own checks on the trial's database. The chain that was to build its final database and views
  was stopped, because the hand-off target in the copied folder started again from synthesis: the stage stamps hash
  each input's path as well as its content, and the copy's paths differ. Its final database was written; nothing
  after that was judged.
* The trial at other targets or budgets, and with a slew bound at typical.
* Typical and fast arrivals after the trial.

Reproducing
-----------

In a copy of a build folder whose fourth closing round is done, with the flow's settings exported as make exports
them::

    ECO_FIX_INPUT=10_eco_fix_4 ECO_FIX_STAGE=10_eco_fix_5 ECO_FIX_CLOCK_LATE_NS=3.45 ECO_FIX_CLOCK_SKEW_NS=0.55 \
      THREADS=6 scripts/study_clock_round.sh
