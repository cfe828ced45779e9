Run W, first full run of the repaired RTL
=========================================

Run W is ``make signoff`` from an empty folder in a fresh clone at ``2eb9e9e``, the first commit with the machine
model and core reset repairs (``runs/machine_model.rst``), at the pinned 8 threads on cores 0 to 8. Its purpose is
the layout of the repaired RTL, and with it the first power and IR-drop figures with the supply fed at the block's
met5 pins over the workload's running window. The session in which it started ended before it did, so this record
holds the stages it finished. The stamps cover each stage's inputs by content, so the same folder resumes from the
last finished stage.

Stages
------

=====================  ========  ==================================================================================
Stage                  Time      Result
=====================  ========  ==================================================================================
synthesis              90 s      59,749 cells (56,219 before the repairs)
floorplan              -         die 2400.28 x 1920.32 um (4.609 mm2), effective utilization 0.438
global placement       932 s     timing-driven, as in every ``make signoff``
timing repair          856 s     setup at slow -0.565 ns, TNS -3.403 ns, hold +0.294 ns; the worst paths run from
                                 the gate inputs into ``u_gate_avg``, as in earlier runs
clock tree             648 s     setup at slow -0.007 ns after repair; core_clk at slow 2.789 to 3.379 ns (skew
                                 0.590 ns), at fast 1.054 to 1.340 ns
global route           741 s     overflow 0; setup at slow -0.118 ns, TNS -1.506 ns; 405 trunk nets with their rule
detailed route         1,568 s   0 router violations, 232 nets over the antenna ratio
first ECO round        1,711 s   tree at slow 2.675 to 3.299 ns, 2.673 to 3.349 ns after balancing 393 cells; setup
                                 at slow -1.597 ns on the flow's extraction (run V: -1.908 ns)
first timing pass      4,736 s   setup at slow -0.212 ns, TNS -1.032 ns, hold +0.007 ns fast (run V: -2.123 ns)
second timing pass     3,404 s   setup at slow -0.210 ns, TNS -2.866 ns, hold -0.016 ns fast, which the closing
                                 rounds repair (run V: -0.384 ns)
=====================  ========  ==================================================================================

Lines from the stage logs::

    floorplan: die 2400.28 x 1920.32 um, core 2380.04 x 1898.56 um, aspect 1.2499
    cts: final, slow core_clk latency 2.789 to 3.379 skew 0.590
    global_route: timing
    slow     setup  -0.118  tns    -1.506  hold   0.279
    detail_route: 0 router violations, 232 nets over the antenna ratio

The repaired machine step adds three dividers, the phase back-EMF and the star gain to the MAC engine, about 3,500
cells. None of the worst paths of these stages passes through them. The die grew with the cells, from 4.544 to
4.609 mm2, inside the 4.40 to 4.68 mm2 of the goal.

Not yet run
-----------

The first closing round was routing when the session ended, in its fourth attempt after pins without an access
point (DRT-1231). The closing rounds, GDS, hand-off views, sign-off step and own checks are still to run, so this
record gives no sign-off, power or IR-drop figure yet.
