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
