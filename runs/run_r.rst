Run R
=====

Run R is ``make signoff`` from an empty build folder at the pinned 8 threads, at commit ``32efdbb``, the first clean
run of the flow with the closing ECO round. It started at synthesis and ran every stage of the committed flow in
turn, and was stopped before its sign-off step had finished. This record gives the flow's own figures up to the
closing round, which extracts as sign-off extracts (the kit's foundry-correlated rules, max RC at slow).

Stages
------

=====================  ========  ===========================================================================
Stage                  Time      Result
=====================  ========  ===========================================================================
synthesis              81 s      56,225 cells
global placement       1,107 s
timing repair          826 s
clock tree             655 s
global route           647 s     overflow 0
detailed route         1,780 s   0 router violations, 247 nets over the antenna ratio
first ECO round        1,950 s   full reroute, 0 router violations, 253 antenna nets
first timing pass      4,214 s   full reroute, 0 router violations, 0 antenna nets
second timing pass     4,950 s   full reroute, 0 router violations, 0 antenna nets
closing round          3,296 s   5 route sessions, 0 router violations, 0 antenna nets after 2 rounds
=====================  ========  ===========================================================================

Timing
------

Each line is the flow's extraction of the stage's result at the slow and fast corners in func mode (worst setup
slack, total negative slack, worst hold slack, in ns):

=====================  ==========  ==========  ==========  ==========
Stage                  slow setup  slow TNS    slow hold   fast hold
=====================  ==========  ==========  ==========  ==========
first ECO round        -1.908      -17.076     0.118       -0.034
first timing pass      -2.123      -39.861     0.186       -0.016
second timing pass     -0.384      -3.106      0.188       0.043
closing round          -0.201      -0.601      -0.149      -0.159
=====================  ==========  ==========  ==========  ==========

The second pass left 1 setup item and 11 slew pins at slow. The closing round buffered 11 small nets with slow
edges at their driver (0.054 to 0.224 pF of wire, 0.90 to 1.48 ns at their loads), among them ``_44382_`` and
``_25924_``, which also held run O2's worst path and worst slew pin. Its setup repair estimated +0.066 ns. It changed
85 cells and listed 275 nets to route again, 2 of them kept nets whose drivers it had resized.

Route of the closing round
--------------------------

Each route session started from the unrouted block. The first four stopped with DRT-1231 on one to three
``RESET_B`` pins of ``sdfrtp_1`` registers whose nets the round had not changed (``value[696]``, ``value[428]``,
``write_late[33]``, ``stage6_carry[86]``, ``stage7_current[53]``, ``closed_legs[25]``), each after 2 to 4 minutes. The
fifth, with those 6 pins listed and the wires of 87 nets around them removed, routed to 0 violations. 14 nets were
then over the antenna ratio, 2 after the first repair round and none after the second.

On the round's own extraction, setup at slow went from -0.384 to -0.201 ns (TNS -3.106 to -0.601 ns), and no pin is
over a slew, capacitance or fanout limit at slow, against 11 slew pins before. Shift-mode setup is +3.401 ns. Hold,
however, fell from +0.043 to -0.159 ns at fast and from +0.175 to -0.149 ns at slow, in func and shift mode. The
worst hold paths are scan-chain hops from a register's ``Q`` to the next register's ``SCD`` whose capture clock
arrives about 0.43 ns after the launch clock at fast::

    u_switch_solver.stage6_sum[18] to u_switch_solver.stage6_carry[18]   -0.159 ns (fast)
    u_mac_engine.previous[470] to u_switch_solver.bank_two[12]          -0.146 ns (fast)
    u_switch_solver.voltage_sum[29] to u_switch_solver.stage6_sum[19]    -0.144 ns (fast)

The round repairs hold before its route, and no clock net is among the 275 nets that its repair changed. Yet the
launch clock of the worst path reaches its clock gate at 0.770 ns at fast, against 1.011 ns on the second pass's
block, while the capture clock moved from 1.165 to 1.202 ns. Two trunk nets on the launch side were routed again
after the repair:

==============================  ===========================  ===========================
Net                             extracted, fast (pF)         load seen by the timer (pF)
==============================  ===========================  ===========================
``clock_root_0_net``            0.263 before, 0.234 after    0.305 before, 0.187 after
``clock_switch_branch_30_net``  0.205 before, 0.179 after    0.234 before, 0.064 after
==============================  ===========================  ===========================

The cause was read afterwards on the databases of the run. The block before the route
(``10_eco_fix_unrouted.odb``) has every clock wire of the second pass's result; after the route, 442 of the 446
trunk nets (the nets under the tree's non-default rule) and 12 other clock nets have other wires. Written out as
DEF and compared with the TAPER marks removed, 309 trunk nets differ in their geometry, and 211 of them are the 211
drivers that the extraction finds partially annotated, ``clock_root_0_net`` and ``clock_switch_branch_30_net``
among them. On ``clock_free_area_0_net``, for example, the met3 segment from (330.05, 583.10) to (342.70, 583.10) um
came back as a single point, which cuts the met4 wire on to two leaf buffers. None of these nets was among the
275 changed nets or the 87 nets whose wires the round removed around pins. The router thus rewrote nearly every
trunk net that it read from the database and left half of them open, without reporting a violation. The timing
passes before it had routed every net from its guides and have no such opens (0 partially annotated drivers on the
second pass's extraction).

Since commit ``52c77e2`` the route session of the round removes the trunk nets' wires as well and routes them
again from their guides, and the round fails if the extraction finds any driver partially annotated. That check,
run on this run's result, fails with 211 drivers.

Clock tree
----------

The tree at slow on the second pass's extraction ran from 2.844 to 3.626 ns (skew 0.782 ns), so its insertion
delay misses 3.5 ns as well as its skew. The pass's balance planned 2.734 to 3.577 ns, a skew of 0.843 ns, and was
therefore not applied. Run O2's tree, built at an earlier commit, read 3.428 ns of insertion and 0.674 ns of skew
at sign-off. The closing round was meant to keep every clock wire, but rewrote the trunk nets (above).

Sign-off, in part
-----------------

The sign-off command was still running when the run was stopped. These checks had ended:

=============  ======  =================================================================================
Check          Result  Detail
=============  ======  =================================================================================
parasitics     FAIL    211 of 66,561 loaded nets have no or partial parasitics at each corner
                       (``clk_lookup``, ``clock_gate_avg_area_1_net``, ``clock_gate_avg_branch_0_net``
                       and more)
slack          OPEN    setup -0.204 ns at slow (6 of 17,424 endpoints, 0.61 ns in all); hold -0.151 ns
                       at slow, -0.109 ns at typical, -0.107 ns at fast, in func and shift
electrical     FAIL    every limit met; fails only on the pending row for 8 slew pins, which now covers
                       nothing
clocks         FAIL    port-register skew 0.580 ns at slow on ``core_clk`` (at most 0.5)
antenna        PASS
=============  ======  =================================================================================

Design, size, structure, crossings, corners, placement, coverage, exceptions, constrained and sdc passed too. The
slack and hold figures rest on a block with open nets, so they are not the round's result.

Not run
-------

Fill, stream-out and the hand-off views ran after the closing round. The sign-off command did not finish, and the
own checks did not run, so routing, DRC, LVS, the power checks and the verdict line are missing for this run.

Layout
------

The final database after fill, drawn by the flow's ``layout_image`` step (``make final-image``):

.. image:: 11_final_r.png
