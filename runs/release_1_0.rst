Release 1.0
===========

The release run is run V: ``make signoff`` from an empty build folder, in a fresh clone of the repository, at the
pinned 8 threads (runs/run_v.rst). It ran at commit ``88ffc76`` from synthesis to the first ECO timing pass, and at
``4cc0110`` in the same folder from the second timing pass to the end; no flow input differs between the two
commits, so the second invocation kept every database that the first had finished. The sign-off step of ``make
signoff`` ended with::

    SIGNOFF PASS avesta_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` and ``record`` are not applicable there, because the run's folder has no copy of the locked files beside it.
``signoff run signoff/avesta_engine.toml --release -j 6`` on the same databases, from a clone at ``4cc0110`` with the
locked files beside it, ended with::

    SIGNOFF PASS avesta_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the sign-off step. The design is not signed off against its own checks: the clock tree
check fails at the slow corner and the trunk check fails. Both stand in ``signoff/pending`` with their figures and
the attempts made on them.

Targets
-------

================================  ======================================  =============================================
Target                            Specification                           Run V
================================  ======================================  =============================================
switch step                       8 cycles                                8 cycles
machine step                      at most 36 cycles, lanes x cycles       36 cycles at 2 lanes (72)
                                  at most 72
function                          bit exact against the model             16 of 16 bench items; gate-level simulation
                                                                          24 of 24 items
mutants                           85% of 30, 70% of 20 in control         29 of 30, 19 of 20
coverage                          90% of lines and branches               100% and 100%
cells                             about 37,000 (estimate)                 56,219 after synthesis
die                               1.25 to 1, 4.40 to 4.68 mm2             2383.26 x 1906.72 um, 4.544 mm2
setup, aged slow corner           met                                     +0.045 ns (func)
shift setup                       met                                     +2.928 ns
hold, every corner                met                                     +0.072 ns fast, +0.122 typical, +0.189 slow
                                                                          (func); +0.076 ns fast (shift)
transition, capacitance           1.0 ns data, 0.5 ns clock               no pin over any limit at any corner
clock skew, every corner          0.6 ns                                  0.776 ns slow: missed; 0.419 typical,
                                                                          0.273 fast
insertion delay, every corner     3.5 ns                                  3.594 ns slow: missed; 1.856 typical,
                                                                          1.213 fast
clock-pin slew, typical           150 ps                                  145.0 ps
port-register skew                sign-off's bound                        0.366 ns on core_clk (at most 0.5)
flops behind a clock gate         at least 90%                            97.8% (7,363 of 7,532)
clock trunks                      met3 and met4 at double width           433 misses on 447 nets: missed
DRC, LVS, antenna, routing        clean                                   0 DRC markers, LVS clean, 0 antenna nets,
                                                                          0 router violations
static IR drop                    2% per rail                             0.370% (6.66 mV), worst rail
idle power                        at most 15% of full load                7.9% (3.832 of 48.619 mW, estimate)
================================  ======================================  =============================================

Skew and insertion are ``make check-clock-tree``'s figures on each corner's extraction; sign-off's own clock figures
(0.720 ns of skew, 2.989 ns of latency) are measured differently and pass its checks. Power, IR drop and every
timing figure on an SRAM path rest on the SRAMs' typical-only views and are estimates.

Own checks
----------

``make signoff`` ran every own check on run V's final database. Four-state reset, floorplan and scan, utilization
(46.00% on the floorplan database), gated share (97.8%, 7,363 of 7,532 flops) and scan shift (8 chains, 0 mismatches)
pass, and so does idle power (7.9% of full load for the standard cells, 3.832 of 48.619 mW). The clock tree check fails
at slow (core_clk skew 0.776 ns, insertion 3.594 ns; typical 0.419 and 1.856 ns and fast 0.273 and 1.213 ns pass), and
the trunk check finds 433 misses on 447 trunk nets.

Hand-off views
--------------

``make handoff`` wrote these from run V's final database into ``build/flow/handoff``:

========================================  ========
File                                      Size
========================================  ========
``avesta_engine.gds``                     132 MB
``avesta_engine.lef``                     90 kB
``avesta_engine.v``                       9.1 MB
``avesta_engine_power.v``                 48 MB
``avesta_engine_ss_100C_1v60_aged.lib``   270 kB
``avesta_engine_tt_025C_1v80.lib``        270 kB
``avesta_engine_ff_n40C_1v95.lib``        270 kB
``avesta_engine_ss_100C_1v60.spef``       92 MB
``avesta_engine_tt_025C_1v80.spef``       91 MB
``avesta_engine_ff_n40C_1v95.spef``       89 MB
``avesta_engine_func.sdc``                156 kB
``avesta_engine_shift.sdc``               156 kB
========================================  ========

Sizes are in decimal units. Each timing model was written in a session of its own corner, with no port driver set.
The views' own checks passed: the abstract leaves its signal pins clear and covers met1 to met5, each model has
every arc, and the stand-alone SDCs time the hand-off netlist as the sign-off constraints do. Every view is equal by
SHA-256 to run U's, apart from the SPEF files' ``*DATE`` line. None of the views is committed.

What was not run
----------------

The views were not timed at a chip top. The release is not tagged, since the design is not signed off against its
own checks: the tree misses skew and insertion at slow and the trunk rule does not hold.
