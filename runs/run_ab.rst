Run AB, make signoff from an empty folder on the repaired injection
===================================================================

Run AB is ``make signoff`` from an empty build folder, started at ``9ee2723`` on cores 0 to 7 at the pinned 8
threads, on a machine of 15 cores at 2.0 GHz. It lays out the RTL whose injection beyond the star's limit of 2.75 to 1
rounds once instead of once a machine step (``runs/machine_model.rst``, Injection rounding), and it is the first
``make signoff`` from an empty folder with the flow that carries a kept round's route report forward
(``runs/run_aa.rst``).

Stages
------

Times are this machine's. The test runs and the CI check of ``9ee2723`` ran beside it on cores 8 to 14 during
synthesis and global placement, which is why global placement took longer than run AA's.

========================  =======  =======  =========================================================================
Stage                     Run AB   Run AA   Result of run AB (run AA's in brackets, for the RTL of ``1cdbdcc``)
========================  =======  =======  =========================================================================
synthesis                 164 s    179 s    65,430 cells (64,394)
floorplan, power grid     44 s     51 s     die 2410.40 x 1928.48 um, 4.648 mm2 (2407.18 x 1925.76 um); 70 met5 straps
and scan                                    a supply, fed at their ends; 7,878 scan flops
global placement          2,848 s  2,001 s  utilization 46.07% of the core (45.99%)
timing repair             1,741 s  1,728 s  setup at slow -0.185 ns, TNS -0.5 ns (-0.132 ns, -0.745 ns)
clock tree                1,324 s  1,320 s  setup at slow +0.068 ns after repair, hold +0.047 ns at fast (+0.063 ns,
                                            +0.050 ns); core_clk at slow 2.764 to 3.522 ns, skew 0.758 ns (2.743 to
                                            3.402 ns); 3,186 tree cells, 215 hold buffers
global route              1,331 s  1,528 s  overflow 0; 2,434 antenna diodes (2,376); setup at slow -0.342 ns, TNS
                                            -4.362 ns (-0.487 ns, -5.929 ns), hold +0.054 ns at fast
detailed route            3,600 s  3,396 s  0 router violations, 291 nets over the antenna ratio (316); a
                                            ``9_route.drc.rpt`` of 0 bytes
first ECO round           4,446 s  5,142 s  tree at slow 2.665 to 3.400 ns, balanced to 2.677 to 3.349 ns (275 cells);
                                            setup at slow -0.482 ns, TNS -2.019 ns, hold +0.023 ns at fast (-0.246 ns,
                                            -0.782 ns, +0.043 ns); 0 router violations, 278 nets over the antenna
                                            ratio, and a ``10_eco.drc.rpt`` of 0 bytes
========================  =======  =======  =========================================================================

The first ECO round ends with setup at slow -0.482 ns, against run AA's -0.246 ns at the same stage; the timing passes
and closing rounds that follow it are the stages that brought run Y and run Z to positive slack, and they have not run
on this RTL.

Where it stopped
----------------

The first ECO round finished after 4 h 19 min of run. The first timing pass started then and was stopped after 22
minutes, since at this machine's stage times (about 100 minutes for it) it could not finish within the session. The
timing passes, closing rounds, clock trim, views, sign-off and own checks have not run, so the RTL at ``9ee2723`` is
not laid out and not signed off. ``make signoff`` in the same folder restarts from the first timing pass, since make
rebuilds from the stage whose inputs changed, by content; at run AA's and this run's times that part takes about
6 hours.
