Run AC, make signoff from an empty folder with the router on 14 threads
=======================================================================

Run AC is ``make signoff`` from an empty build folder on a machine of 15 cores at 2.0 GHz, with the RTL of
``9ee2723`` (the injection that rounds once, ``runs/machine_model.rst``, Injection rounding). It was started at
``ffc15c5`` on cores 0 to 7. The CI check of ``ffc15c5`` ran beside it on cores 8 to 14 during synthesis and global
placement (exit 0, 3,166 s).

Continued at ``8803878``
------------------------

At the pinned 8 threads seven cores stood idle, and run AB's record puts such a run at more than 10 hours. From
``8803878`` the detailed router runs on ``ROUTE_THREADS`` threads (14, ``flow/route.mk``), in the detailed route
stage and in every detailed route of the ECO stages, and the rest of each stage stays on ``THREADS`` (8). The change
touches only the inputs of the detailed route and of the ECO stages, whose stamps name ``ROUTE_THREADS``.

make reads its makefiles when it starts, so the run was stopped 20 seconds into the clock tree stage, once timing
repair had written its database, and ``make signoff`` was started again in the same folder at ``8803878`` on cores 0
to 13. It rebuilt nothing before the clock tree, because no input of those stages had changed, and it went on from
the clock tree.

Stages
------

Times are this machine's. Run AB ran the same RTL and flow up to the detailed route at 8 router threads
(``runs/run_ab.rst``).

========================  =======  =======  =========================================================================
Stage                     Run AC   Run AB   Result of run AC
========================  =======  =======  =========================================================================
synthesis                 178 s    164 s    65,430 cells
floorplan, power grid     51 s     44 s     die 2410.40 x 1928.48 um; 70 met5 straps a supply, fed at their ends;
and scan                                    7,878 scan flops
global placement          2,276 s  2,848 s  utilization 46.07% of the core
timing repair             1,767 s  1,741 s  setup at slow -0.185 ns, TNS -0.5 ns
clock tree                1,254 s  1,324 s  3,186 tree cells, 215 hold buffers
global route              1,297 s  1,331 s  overflow 0, 2,434 antenna diodes; setup at slow -0.342 ns, TNS -4.362 ns,
                                            hold +0.054 ns at fast
detailed route            2,255 s  3,600 s  0 router violations, 291 nets over the antenna ratio, a
                                            ``9_route.drc.rpt`` of 0 bytes
first ECO round           2,896 s  4,446 s  tree at slow 2.665 to 3.400 ns, balanced to 2.677 to 3.349 ns (275 cells);
                                            setup at slow -0.482 ns, TNS -2.019 ns, hold +0.023 ns at fast; 0 router
                                            violations, 278 nets over the antenna ratio
first timing pass         6,872 s  -        tree at slow 2.851 to 3.458 ns, balance planned 2.856 to 3.396 ns (253
                                            cells, 13 upsized for clock-pin slew); 162 wide nets split with 592
                                            buffers, 977 cells added or changed; setup repair to +0.050 ns before its
                                            full route; after it, setup at slow -1.152 ns, TNS -3.802 ns, hold +0.023
                                            ns at fast; 0 router violations and 0 antenna nets after seven antenna
                                            rounds
========================  =======  =======  =========================================================================

Every result through the first ECO round equals run AB's, the detailed route and the first ECO round's at 14 router
threads against run AB's 8. The detailed route took 37.6 minutes against 60, and the first ECO round 48.3 minutes
against 74.1. Run AB was stopped in the first timing pass, so that stage has no time of its own there.

Where it stopped
----------------

The first ECO round finished after 3 h 18 min of run (run AB: 4 h 19 min), and the first timing pass after 5 h 13 min,
and the second timing pass started then. It was stopped after 29 minutes, in its route, when the session's time ran out,
so the second timing pass, the closing rounds, the slow-net round, the clock trim, the views, sign-off and the own
checks have not run, and the RTL at ``9ee2723`` is still not laid out and not signed off. ``make signoff`` in the same
folder restarts from the second timing pass, since make rebuilds from the stage whose inputs changed, by content.

The first timing pass took 114.5 minutes, most of it in its full route and the seven antenna rounds after it, of which
the fourth to the sixth each left one net over the ratio and the seventh none. Its result is 1.2 ns short of setup at
slow, where run Y's second timing pass started from -0.059 ns (``runs/run_y.rst``). The worst path, from
``u_switch_solver.live_phase[7]`` to ``u_switch_solver.stage6_carry[95]``, arrives 1.152 ns late; on it the nor2_2
``_094813_`` drives 0.066 pF with a slew of 1.144 ns (1.183 ns of delay) after the full route. The next two paths end at
-1.044 and -0.659 ns. Whether the second pass and the closing rounds take back that much has not been seen.
