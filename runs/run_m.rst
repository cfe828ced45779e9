Run M
=====

Run M is ``make signoff`` in an empty build folder at the pinned 8 threads, with the tree of two root buffers
(``e1d371c``) and the ECO that repairs on placement estimates under the extraction (``24fed4c``, ``23b3294``).
Synthesis, placement and the tree ran at ``2262a3f``. The global-route stage then stopped, and the make was started
again at ``0d9bd47`` with the fix below; it found the earlier stages' inputs unchanged and went on from global
route. The sign-off step ran with the pending list of ``df15f19``.

Global route
------------

The first invocation stopped at the stage's timing report with EST-0005 (no routes to estimate from). The
incremental route after the setup repair had ended congested (GRT-0115), which run L's had not, and the antenna
repair on that route state left the router without routes. The stage now routes the repaired placement again from
scratch with the trunk rule on when the incremental route leaves congestion, checks that route's overflow, and stops
before writing the database if the router holds no routes.

=====================================  ==================================  ==================================
Figure (slow unless named)             Run L                               Run M
=====================================  ==================================  ==================================
tree insertion and skew (placement)    3.000 to 3.574 ns, 0.574 ns         2.876 to 3.398 ns, 0.521 ns
setup after the tree's repair          -0.167 ns                           -0.119 ns
global-route repair calls              -1.583 ... -0.567 ns (six)          -1.463, -1.116, -0.925, -0.799,
                                                                           -0.656, -0.555 ns
full route again after repair          not needed                          overflow 0
setup, hold at stage end               -0.652 ns (TNS -2.17), +0.224 ns    -0.613 ns (TNS -4.78), -0.044 ns
hold at fast, stage end                +0.056 ns                           -0.139 ns
antenna diodes                         1,772                               1,738
detailed route                         9 iterations, 31 min, 0             9 iterations, 37 min, 0
=====================================  ==================================  ==================================

The second full route undid part of the repair's hold fix, since it routes the clock nets afresh; the ECO repaired
hold again.

ECO
---

Both rounds estimate the block from its placement and read the extraction over the estimate, so the resizer times
the nets that it changes on their placement (slow wire capacitance 1.47 times met2's) and never on wire-load models.
Setup repair clones no gate and removes no buffer.

=================================  ==========================  ==========================  ==========================
Figure (sign-off's extraction)     Detailed route              First round                 Second round
=================================  ==========================  ==========================  ==========================
setup at slow                      -1.384 ns (TNS -40.24)      -0.754 ns (TNS -4.04)       -0.380 ns (TNS -1.09)
hold at slow and fast              -0.066 and -0.121 ns        +0.181 and +0.030 ns        +0.188 and +0.008 ns
slew and capacitance pins          574 and 8                   257 and 2                   209 and 3
antenna nets                       262                         263                         0, after 4 rounds
                                                                                           (39, 9, 3, 0)
clock pins over 135 ps at typical  325 (worst 159.2 ps)        48 (worst 143.3 ps)         66 (worst 141.3 ps)
repair on its own view             -                           +0.008 ns in one call       +0.004 ns in one call
cells changed, nets rerouted       -                           683 and 2,014 (all again)   102 and 360 (all again)
time                               -                           49 min                      84 min
=================================  ==========================  ==========================  ==========================

The first round also upsized 70 tree cells, split 14 and added 51 useful-skew buffers. Its repair resized 341 cells
and buffered 187 nets for slew. A trial of the same round on run L's routed block reached -1.208 ns (TNS -25.38 ns)
against -5.315 ns with the old repair.

Each round still loses about 0.4 to 0.75 ns between its own view and the extraction after its reroute. The touched
nets are routed globally again around the unchanged ones, and near the clock root cluster in the die's centre that
detours some of them by hundreds of microns. In the first round's trial on run L, 26 touched nets had guides whose
extent grew by more than 100 um and 1.5 times, ``_24849_`` from 124 to 434 um (wire 0.027 to 0.181 pF), with its
pins within 4 um of where they were. On run M's result the worst slew (2.25 ns) is on a two-pin net whose pins are
117 um apart and whose wire holds 0.134 pF, about 650 um.

Sign-off
--------

The sign-off step reported::

    OPEN  electrical   13 of 19 items passed, 258 s
    OPEN  slack        44 of 45 items passed, 259 s
    SIGNOFF OPEN avesta_engine (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

=========================================  ============================================================
Check                                      Run M by sign-off
=========================================  ============================================================
setup, func, slow                          -0.387 ns, 12 of 17,437 endpoints, 1.12 ns in all
                                           (``u_step_ctrl.ms_slot[4]`` to lane 1's ``digit_two[2]``)
setup, shift, slow                         +2.988 ns
hold, func                                 +0.047 ns fast, +0.089 ns typical, +0.188 ns slow
hold, shift                                +0.047 ns fast, +0.089 ns typical, +0.219 ns slow
slew and capacitance, slow                 210 and 3 pins (worst 2.249 ns); 2 slew pins at typical
clock-pin slew at typical                  141.28 ps, 0 of 7,532 pins over 150 ps
port-register skew, core_clk, func         0.207 ns slow, 0.176 ns typical, 0.125 ns fast (at most 0.5)
routing, LVS, parasitics                   0 opens, 0 shorts, 0 rule violations; LVS compared 397,218
                                           instances and 66,589 nets
DRC                                        0 markers over 236 rules
antenna                                    0 nets
static IR drop                             0.359% VPWR, 0.373% VGND
utilization                                49.6%
=========================================  ============================================================

The ``lock`` check read N/A because the run's folder had no copy of the locked files beside it; ``signoff run --only
lock`` from the project's own folder at ``97bddeb``, with the same limits file, passed (2 of 2 items).

Own checks
----------

=====================  ================================================================================
Check                  Result on run M's final database
=====================  ================================================================================
four-state reset       pass
floorplan and scan     pass
utilization            pass, 46.00% on the floorplan database
gated share            pass, 97.8% (7,363 of 7,532 flops)
clock tree             fail at slow: core_clk skew 1.104 ns, insertion 3.870 ns; typical 0.573 and
                       1.994 ns, fast 0.362 and 1.295 ns; host_clk met at every corner
trunks                 fail: 547 misses on 567 trunk nets
scan shift             pass, 8 chains, 0 mismatches
idle power             pass, 11.2% (standard cells 6.162 of 54.849 mW; SRAMs 0.090 of 11.699 mW, estimate)
=====================  ================================================================================

The tree's skew at slow doubled from 0.521 ns at the tree stage to 1.104 ns on the extraction, and insertion grew
from 3.398 to 3.870 ns. Which part comes from the ECO's 51 useful-skew buffers, the trunks' met1 and met2 wire or
the detours at the root cluster was not measured.
