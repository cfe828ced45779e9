Runs S, T and U
===============

Run S is ``make signoff`` at the pinned 8 threads at commit ``37731a7``, in a copy of run R2's build folder, where
every stage up to the second ECO timing pass was unchanged by content (run R built them from an empty folder at
``32efdbb``). It runs the closing round (``10_eco_fix``) again, since its script changed, and then the second
closing round (``10_eco_fix_2``). Both rounds repair setup by sizing and pin swaps only (runs/run_r2.rst) and route
the trunk nets again from their guides.

Closing rounds
--------------

On each round's own extraction (flow's rules, max RC at slow; in ns, func mode):

=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========
Round    estimate  cells    nets      route     slow setup  slow TNS    slow hold   fast hold
                   changed  rerouted  sessions
=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========
before                                          -0.384      -3.106      0.175       0.043
first    +0.066    82       271       3         -0.337      -1.292      0.191       0.046
second   +0.075    14       69        1         -0.126      -0.278      0.189       0.050
third    +0.101    10       49        1         -0.034      -0.034      0.190       0.052
fourth   +0.072    0        6         1         +0.054      0.000       0.190       0.044
=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========

The estimate is the repair's own worst setup slack at slow before the route. The first round's route sessions
stopped twice on DRT-1231 at the same ``RESET_B`` pins as run R2's; the second routed at its first session. Both
ended with 0 router violations, 0 antenna nets and no partially annotated driver. Shift mode after the second round:
setup +2.927 ns, hold +0.050 ns at fast. Each round's repair reached about +0.07 ns on its estimate, short of its
0.1 ns margin, and each route then lost 0.2 to 0.4 ns of it, so a third round (``make eco-fix-3``) follows in the
flow since the commit after this run.

The third round is run T: ``make signoff`` at ``13de60c`` in a copy of run S's build folder taken after its second
round, so that it started at the third round. The fourth round is run U: ``make signoff`` at ``1857e06`` in a copy of
run T's folder taken after its third round. The fourth round's repair changed no cell: it swapped pins on 3
instances, and 6 nets and the 446 trunk nets were routed again.

Sign-off
--------

Each run's sign-off step (``signoff run signoff/avesta_engine.toml``) on its final database:

===========  ===========================  ===========================  ===========================
Figure       run S (second round)         run T (third round)          run U (fourth round)
===========  ===========================  ===========================  ===========================
verdict      SIGNOFF FAIL, 26 passed;     SIGNOFF OPEN, 27 passed;     SIGNOFF FAIL, 27 passed;
             failed: electrical (stale    open: slack                  failed: slack (stale
             pending row); open: slack                                 pending row)
setup slow   -0.133 ns, 3 endpoints       -0.044 ns, 1 endpoint        +0.045 ns (met)
             (0.302 ns in all)
hold         +0.072 fast, +0.122          +0.072 fast, +0.122          +0.072 fast, +0.122
             typical, +0.192 slow         typical, +0.190 slow         typical, +0.189 slow
shift        setup +2.927, hold +0.077    setup +2.921, hold +0.076    setup +2.928, hold +0.076
             fast                         fast                         fast
port skew    0.360 ns                     0.354 ns                     0.366 ns
IR drop      0.370%                       0.370%                       0.370%
===========  ===========================  ===========================  ===========================

Run T's make was stopped during its own checks, after its sign-off step had ended; its own checks did not run to
the end. Run S's own checks: four-state, floorplan and scan, utilization (46.00%), gated share (97.8%), scan shift
and idle power (7.9%, 3.829 of 48.618 mW) pass; the clock tree misses at slow (skew 0.775 ns, insertion 3.600 ns)
and the trunk check finds 432 misses on 447 trunk nets.

Run U's sign-off step failed only because the pending row for setup, kept from run R2, covered nothing. With that
row removed (``bdfbb07``), ``signoff run signoff/avesta_engine.toml`` on run U's final database gave::

    SIGNOFF PASS avesta_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.045 ns at slow in func mode, hold +0.072 ns at fast, 0 router violations, 0 DRC markers, LVS and
antenna clean, every electrical limit met, port-register skew 0.366 ns and clock-pin slew 145.0 ps at typical.
``lock`` is not applicable there because the run's folder has no copy of the locked files beside it; CI compares
them (``make ci``). Sign-off's power figure is 42.99 mW on the workload, 32.05 mW of it in the SRAMs (an estimate on
their typical-only views).

Run U's own checks: four-state, floorplan and scan, utilization (46.00%), gated share (97.8%), scan shift and idle
power (7.9%, 3.832 of 48.619 mW) pass; the clock tree misses at slow (skew 0.776 ns against 0.6 ns, insertion 3.594
ns against 3.5 ns; typical 0.419 and 1.856 ns, fast 0.273 and 1.213 ns pass) and the trunk check finds 433 misses on
447 trunk nets. The block is therefore not signed off against its own checks.

Runs S, T and U did not start from an empty build folder: the stages up to the second timing pass are run R's, built
at ``32efdbb``, and each later run took the one before's folder. A ``make signoff`` from a clean checkout at
``1857e06`` would run the same stages in turn; it has not been run.
