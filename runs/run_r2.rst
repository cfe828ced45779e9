Run R2
======

Run R2 continues run R's build folder at commit ``52c77e2``, which routes the trunk nets again from their guides in
the closing round's route sessions and fails the round on an open net (runs/run_r.rst). ``make signoff`` at the
pinned 8 threads found every stage before the closing round unchanged by content and started there, so the closing
round read run R's second timing pass (``10_eco_timing``).

Closing round
-------------

The repair is the same as run R's, since its inputs are: 11 small nets with slow edges buffered at their driver, 85
cells added or changed, 275 nets to route again. Each of the route sessions removed the wires of the 446 trunk nets
as well. The first two stopped on DRT-1231 at the ``RESET_B`` pins of ``value[696]``, ``value[428]``,
``write_late[33]`` and ``stage6_carry[86]``; the third, with those 4 pins listed and the wires of 61 nets around
them removed, routed to 0 violations. 7 nets were over the antenna ratio after it and none after one repair round.

On the round's own extraction (flow's rules, max RC at slow; worst setup slack, total negative slack and worst hold
slack in ns, func mode):

=====================  ==========  ==========  ==========  ==========
Block                  slow setup  slow TNS    slow hold   fast hold
=====================  ==========  ==========  ==========  ==========
second timing pass     -0.384      -3.106      0.175       0.043
closing round          -0.326      -1.182      0.191       0.046
=====================  ==========  ==========  ==========  ==========

The extraction finds no partially annotated driver (run R: 211). Shift mode: setup +2.930 ns and hold +0.046 ns.
19 clock pins are over 135 ps of slew at typical, the worst at 144.8 ps, under the 150 ps limit.

Second closing round, first attempts
------------------------------------

A second closing round on this run's first round (``make eco-fix-2`` at ``b170eed``, on a copy of the build folder)
found 1 setup item open (19 endpoints at slow on the round's estimate). Its setup repair moved the estimate from
-0.326 to -0.003 ns in twenty moves, sizing and pin swaps only, and then stopped with RSZ-0074: the buffering move
builds a net's buffer tree from the global router's routes, and the router, whose incremental mode loads its routes
from the guides that the last detailed route saved, found a route from the driver of ``_08617_`` to 1 of its 4
loads. The guides of that net are the same before and after the first round. Two ways round it were tried on the
same block:

* Routing every net globally again before the round, so that the guides are the global router's own
  (``3fa8424``): the router skips every net that has wires, so it routed none (0 um of wire in its report). This
  step was removed.
* Starting the router's incremental mode only after the repair, with the changed nets' guides removed and their
  nets marked by taking a pin off and back: the router's callbacks are live before that, and the repair's first pin
  swap crashed in them (signal 11 in ``GlobalRouter::addDirtyNet``).

Since ``37731a7`` both closing rounds repair setup without the buffering move (``-skip_buffering``), with the
incremental mode started before the repair as before. On this block the second round's repair then reached +0.082
ns on its estimate with 11 cells resized or swapped and 60 nets to route again; that trial was stopped there and is
not a result. Run S (runs/run_s.rst) runs both rounds at that commit.

Sign-off
--------

``signoff run signoff/avesta_engine.toml`` on the final database (fill, GDS and hand-off views from the round's
result) took 31 minutes and gave SIGNOFF FAIL with 26 checks passed, failed: electrical, open: slack.

=============  ======  =================================================================================
Check          Result  Detail
=============  ======  =================================================================================
parasitics     PASS    every loaded net annotated at each corner (run R: 211 nets without)
slack          OPEN    setup -0.332 ns at slow in func mode, 11 of 17,424 endpoints, 1.248 ns in all, from
                       ``u_step_ctrl.ms_slot[0]`` to lane 1's ``digit_two[2]``; hold +0.191 ns slow,
                       +0.122 ns typical, +0.072 ns fast (func), +0.076 ns fast (shift); shift-mode setup
                       +2.928 ns
electrical     FAIL    every limit met; it failed only on the pending row for run O2's 8 slew pins.
                       With that row removed, as committed since, ``signoff run --only electrical``
                       on this database passes (19 of 19 items)
clocks         PASS    port-register skew 0.352 ns (at most 0.5), clock-pin slew 145.0 ps at typical
routing        PASS    0 router violations
drc, lvs       PASS    0 DRC markers; LVS clean
antenna        PASS
ir             PASS    0.370% static drop (6.66 mV)
=============  ======  =================================================================================

The other checks (design, size, structure, crossings, equiv, grid, placement, bench, corners, coverage, macros,
power, exceptions, constrained, sdc, rtl, gatesim, mutants, goals) passed. Sign-off's figures: power 42.99 mW on the
workload (32.05 mW of it in the SRAMs, an estimate on their typical-only views), clock skew 0.698 ns and mean
insertion 2.989 ns at slow.

The worst path starts on a register whose clock passes a ``clkdlybuf4s18_2`` leaf delay cell (0.526 ns) and
arrives at 3.431 ns, while the capture register's clock arrives at 2.964 ns. The data path is 11.8 ns of 27 cells
through the MAC lane's digit recoding, with a ``nor4_4`` at 0.846 ns of slew at its output.

Own checks
----------

=========================  ======  ==========================================================================
Check                      Result  Detail
=========================  ======  ==========================================================================
four-state reset           PASS    1,768 core cycles without an unknown control output
floorplan and scan         PASS
starting utilization       PASS    46.00% (46% within 0.5 point)
gated share                PASS    97.8% (7,363 of 7,532 flops)
clock tree                 FAIL    slow: skew 0.752 ns, insertion 3.585 ns (both missed); typical 0.414 and
                                   1.859 ns, fast 0.269 and 1.213 ns (met)
clock trunks               FAIL    433 misses on 447 trunk nets
scan shift                 PASS
=========================  ======  ==========================================================================
