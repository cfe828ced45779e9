Release 1.0
===========

The release run is run M: ``make signoff`` from an empty build folder at the pinned 8 threads, at commit
``0d9bd47``, with the pending list of ``df15f19``. Synthesis, placement and the tree ran in a first invocation at
``2262a3f``, which stopped at global route; their inputs are the same at ``0d9bd47``, and the second invocation found
them unchanged. The design is not signed off. ``signoff run signoff/avesta_engine.toml --release`` on the same
databases ended with::

    SIGNOFF FAIL avesta_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: lock,
    frozen, rebuilt, levels, faults

and the sign-off step of ``make signoff`` with::

    SIGNOFF OPEN avesta_engine (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The ``lock`` check read N/A in both, because the run's folder had no copy of the locked files beside it; ``signoff run
--only lock`` from the project's own folder at ``97bddeb``, with the same limits file, passed (2 of 2 items).

Targets
-------

================================  ======================================  =============================================
Target                            Specification                           Run M
================================  ======================================  =============================================
switch step                       8 cycles                                8 cycles
machine step                      at most 36 cycles, lanes x cycles       36 cycles at 2 lanes (72)
                                  at most 72
function                          bit exact against the model             12 of 12 bench runs; gate-level simulation
                                                                          passed
mutants                           85% of 30, 70% of 20 in control         29 of 30, 19 of 20
coverage                          90% of lines and branches               100% and 100%
die                               1.25 to 1, 4.40 to 4.68 mm2             2383.26 x 1906.72 um, 4.544 mm2
setup, aged slow corner           met                                     -0.387 ns, 12 endpoints: missed
shift setup                       met                                     +2.988 ns
hold, every corner                met                                     +0.047 ns fast, +0.089 typical, +0.188 slow
transition, capacitance           1.0 ns data, 0.5 ns clock               210 pins over at slow, 3 over capacitance:
                                                                          missed
clock skew, every corner          0.6 ns                                  1.104 ns slow: missed; 0.573 typical,
                                                                          0.362 fast
insertion delay, every corner     3.5 ns                                  3.870 ns slow: missed; 1.994 typical,
                                                                          1.295 fast
clock-pin slew, typical           150 ps                                  141.28 ps
port-register skew                sign-off's bound                        0.207 ns slow on core_clk (at most 0.5)
flops behind a clock gate         at least 90%                            97.8%
clock trunks                      met3 and met4 at double width           547 misses on 567 nets: missed
DRC, LVS, antenna, routing        clean                                   clean
static IR drop                    2% per rail                             0.359% VPWR, 0.373% VGND
idle power                        at most 15% of full load                11.2% (6.162 of 54.849 mW, estimate)
================================  ======================================  =============================================

Power, IR drop and every timing figure on an SRAM path rest on the SRAMs' typical-only views and are estimates.

Own checks
----------

Four-state reset, floorplan and scan, utilization (46.00%), gated share (97.8%) and scan shift (8 chains, 0
mismatches) pass, and so does idle power (11.2% of full load for the standard cells; the SRAMs' 0.090 of
11.699 mW rests on their typical-only views). The clock tree check fails at slow and the trunk check fails.

Hand-off views
--------------

``make handoff`` wrote these from run M's final database into ``build/flow/handoff``:

========================================  ========
File                                      Size
========================================  ========
``avesta_engine.gds``                     129 MB
``avesta_engine.lef``                     88 kB
``avesta_engine.v``                       8.7 MB
``avesta_engine_power.v``                 46 MB
``avesta_engine_ss_100C_1v60_aged.lib``   264 kB
``avesta_engine_tt_025C_1v80.lib``        264 kB
``avesta_engine_ff_n40C_1v95.lib``        264 kB
``avesta_engine_ss_100C_1v60.spef``       91 MB
``avesta_engine_tt_025C_1v80.spef``       90 MB
``avesta_engine_ff_n40C_1v95.spef``       88 MB
``avesta_engine_func.sdc``                141 kB
``avesta_engine_shift.sdc``               141 kB
========================================  ========

Each timing model was written in a session of its own corner. The target's own view checks passed: the abstract
leaves its 326 signal pins clear and covers met1 to met5, each model has every arc, and the stand-alone SDCs time the
hand-off netlist as the sign-off constraints do (shift at slow: setup +2.992 ns, hold +0.220 ns). None of the views
is committed.

What was not run
----------------

The views come from the best routed database so far, which misses setup, transition, the tree's skew and insertion at
slow, and the trunk rule. The views were not timed at a chip top. The release is not tagged: the design is not
signed off, and the tree's miss at slow has had two attempts so far (one root buffer, then two).
