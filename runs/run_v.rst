Run V
=====

Run V is ``make signoff`` from an empty build folder, in a fresh clone of the repository, at the pinned 8 threads on
9 cores. It is the clean run that the closure and the release ask for. It ran in two invocations of the same command
in the same folder: the first at commit ``88ffc76``, from synthesis to the first ECO timing pass, stopped during the
second timing pass; the second at ``4cc0110``, which changes no flow input, started again at the second timing pass
and ran to the end. Each stage's stamp covers the content of its inputs, so the second invocation kept every
database that the first had finished. During the first invocation the trunk hold study read from DEF
(runs/trunk_hold.rst) and the clock step trial (runs/clock_step.rst) ran on the other six cores; during the second,
only CI (8 minutes) and, from the sign-off step on, ``signoff run --release`` (Release 1.0, runs/release_1_0.rst)
ran beside it. The stage times are longer than run R's and run U's on the same machine type.

Stages
------

=====================  ========  ========  ==================================================================
Stage                  Run V     Runs R    Result in run V
                                 to U
=====================  ========  ========  ==================================================================
synthesis              80 s      81 s      netlist equal to run R's (same SHA-256 digest)
global placement       1,303 s   1,107 s   same HPWL and timing-driven figures as run R's
timing repair          1,036 s   826 s     report equal to run R's
clock tree             859 s     655 s     report equal to run R's
global route           921 s     647 s     overflow 0; reports equal to run R's
detailed route         2,312 s   1,780 s   0 router violations, 247 nets over the antenna ratio, as run R
first ECO round        2,596 s   1,950 s   summary equal to run R's: setup at slow -1.908 ns on the flow's
                                           extraction, tree balanced to 2.752 to 3.365 ns at slow
first timing pass      5,840 s   4,214 s   summary equal to run R's: full reroute, setup at slow -2.123 ns
second timing pass     7,260 s   4,950 s   reports equal to run R's: setup at slow -0.384 ns, 0 router
                                           violations, 0 antenna nets
first closing round    2,207 s   1,875 s   reports equal to run S's: 82 cells changed, setup -0.337 ns
second closing round   1,705 s   1,471 s   reports equal to run S's: 14 cells changed, setup -0.126 ns
third closing round    1,714 s   1,525 s   reports equal to run T's: 10 cells changed, setup -0.034 ns
fourth closing round   1,654 s   1,548 s   reports equal to run U's: pin swaps on 3 instances, setup +0.054 ns
finish, GDS            94 s      73 s
hand-off views         384 s     381 s     every view equal to run U's (SHA-256); the SPEF files differ only
                                           in their ``*DATE`` line
=====================  ========  ========  ==================================================================

"Equal" means the report files compare equal byte for byte (``cmp``) with those of the run named, which ran the
same stage with the same inputs: run R from an empty folder at ``32efdbb``, runs S, T and U in copies of the folder
before at ``37731a7``, ``13de60c`` and ``1857e06``. Setup figures are the flow's own extraction at slow in func
mode after each stage. Global placement's log matches run R's in its iteration count (473), final HPWL and
timing-driven figures. The final layout picture (runs/11_final.png) is equal to run U's byte for byte.

Sign-off and own checks
-----------------------

The sign-off step (``signoff run signoff/avesta_engine.toml -j 8 --record``, signoff 1.6d) took 2,468 s on the
final database and ended with::

    SIGNOFF PASS avesta_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of its report equals that of run U's sign-off: setup +0.045 ns at slow in func mode, +2.928 ns in
shift mode, hold +0.072 ns fast, +0.122 ns typical and +0.189 ns slow (func), +0.076 ns fast (shift), port-register
skew 0.366 ns, clock-pin slew 145.0 ps at typical, 0 DRC markers, 0 router violations, LVS and antenna clean, IR
drop 0.370% (6.66 mV), power 42.99 mW on the workload (32.05 mW of it in the SRAMs, an estimate), 29 of 30 and 19
of 20 mutants caught, 100% of lines and branches. ``--record`` left ``runs/signoff.csv`` unchanged. The release
check on the same databases passed with 30 checks (runs/release_1_0.rst).

The own checks that followed: four-state reset, floorplan and scan, utilization (46.00%), gated share (97.8%, 7,363 of
7,532 flops), scan shift (8 chains, 0 mismatches) and idle power (7.9% of full load for the standard cells, 3.832 of
48.619 mW) pass. The clock tree check fails at slow (core_clk skew 0.776 ns against 0.6 ns, insertion 3.594 ns against
3.5 ns; typical 0.419 and 1.856 ns and fast 0.273 and 1.213 ns pass), and the trunk check finds 433 misses on 447 trunk
nets, as on run U. ``make signoff`` therefore exits with a failure.

Global placement
----------------

Of global placement's 1,303 s, about 330 s went to the Nesterov iterations and the first timing-driven trial repair
(at an overflow of 0.63), and about 870 s to the second trial repair (at 0.19), on one thread; the log was sampled
every 15 s. The same stage was most of the CI time; CI now places without the timing-driven trial repairs, which
keep no cell, and took 475 s at ``902f5ce`` with global placement at 103 s.
