Run N
=====

Run N is ``make signoff`` at the pinned 8 threads with two changes to the tree and the ECO. Its build folder started
from a copy of run M's stages up to placement, whose inputs were unchanged (make found their stamps current and went
on from the tree stage). The tree, global and detailed route ran at ``695d884``, which lets one branch buffer take up
to six far area buffers (``runs/branch_grouping.rst``). The first ECO round ran at ``6119b47``, which balances the
routed tree on the slow extraction and delays registers that stay early.

The second round ran twice on the same first-round block. Run N's own second round (``6119b47``) ended at -2.169 ns,
and its sign-off is listed below. Run N2 is the same make, from a copy of run N's build folder up to the first round,
with the second round of ``dc3fbc1``, which buffers the drivers of detoured nets.

Tree and route
--------------

=============================================  ==================================  ==================================
Figure (slow unless named)                     Run M                               Run N
=============================================  ==================================  ==================================
branch buffers, unit gate and stage copies     168 and 41                          76 and 19
trunk-rule nets                                516                                 402
tree after trimming (placement)                2.872 to 3.389 ns, 0.517 ns         2.708 to 3.406 ns, 0.698 ns
setup after the tree's repair                  -0.119 ns                           -0.291 ns
global-route demand and wire                   627,202 and 5.50 m                  586,192 and 5.15 m
global-route repair calls                      six, to -0.555 ns                   six, to -0.523 ns
full route again after repair                  needed (GRT-0115), overflow 0       not needed
setup and hold at stage end                    -0.613 ns (TNS -4.78), -0.044 ns    -0.618 ns (TNS -4.00), +0.224 ns
hold at fast, stage end                        -0.139 ns                           -0.007 ns
global-route stage                             1,323 s                             388 s
detailed route                                 2,224 s, 0 violations, 262 antenna  1,682 s, 0 violations, 247 antenna
routed tree on the extraction                  2.788 to 3.856 ns, 1.068 ns         2.764 to 3.453 ns, 0.689 ns
setup on the extraction                        -1.384 ns (TNS -40.24)              -1.115 ns (TNS -20.13)
=============================================  ==================================  ==================================

The tree stage balanced run N's tree worse than run M's (0.698 against 0.517 ns of skew), because a branch buffer
now serves area buffers whose sinks arrive at different times and trimming slows a cell only as far as its latest
sink allows. Routing added 0.05 ns to run N's insertion against 0.47 ns in run M, and its skew stayed at 0.69 ns where run M's
grew from 0.52 to 1.07 ns. The congestion maps at global route, before repair (``runs/8_grt_congestion_m.png`` and
``runs/8_grt_congestion_n.png``), show run N's hot spot north of the branch drivers smaller and cooler.

ECO
---

The first round balanced the tree from 2.764 to 3.453 ns down to 2.752 to 3.365 ns with 365 cells changed, and 14
clock delay cells lifted the earliest registers to 2.865 ns (skew 0.500 ns in the round's own view). After the
round's full reroute the tree read 2.660 to 3.452 ns (0.792 ns). The reroute also detoured ``_44334_``, a two-pin net
of 109 um that was routed in 112 um before the round and in 526 um after it. Its ``a2111oi_4`` driver then gave
2.67 ns of slew on 0.12 pF. Run N's second round left the net alone, because the resizer plans buffering on the pins'
placement, and its worst path stayed on that net.

======================================  ==========================  ==========================  ==========================
Figure (ECO's extraction)               First round                 Second round, run N         Second round, run N2
======================================  ==========================  ==========================  ==========================
setup at slow                           -1.908 ns (TNS -17.08)      -2.169 ns (TNS -10.73)      -0.528 ns (TNS -2.71)
hold at slow and fast                   +0.118 and -0.034 ns        +0.188 and +0.015 ns        +0.188 and +0.026 ns
cells changed, nets rerouted            1,006 and 2,520 (all)       179 and 508 (all)           194 and 525 (all)
detoured nets buffered                  -                           -                           20
antenna nets after the last round       253 (none repaired)         1                           2
clock-pin slew at typical               145.0 ps, 75 pins over 135  152.3 ps, 80 over 135       139.5 ps, 60 over 135
time                                    1,791 s                     3,270 s                     3,967 s
======================================  ==========================  ==========================  ==========================

Run N2's second round found 20 nets whose wire exceeds twice their pins' half-perimeter by at least 200 um and whose
loads see more than 0.8 ns, ``_44334_`` among them, and gave each a ``buf_8`` beside its driver. Its remaining
misses are the MAC lanes' digit registers behind the recoding logic, the same endpoints as in run M.

Sign-off
--------

The sign-off step of run N2 reported::

    FAIL  antenna      0 of 1 items passed, 188 s
    OPEN  electrical   17 of 19 items passed, 246 s
    OPEN  slack        44 of 45 items passed, 248 s
    SIGNOFF FAIL avesta_engine (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable:
    lock, frozen, rebuilt, levels, faults, record

Run N's own second round gave SIGNOFF FAIL with antenna (1 net) and clocks (152.29 ps of clock-pin slew at typical on
3 pins) failed, and slack (-2.171 ns, 24 endpoints) and electrical (168 slew pins at slow) open.

=========================================  ==================================  ==================================
Check                                      Run M                               Run N2
=========================================  ==================================  ==================================
setup, func, slow                          -0.387 ns, 12 endpoints, 1.12 ns    -0.531 ns, 17 endpoints, 2.72 ns
setup, shift, slow                         +2.988 ns                           +2.971 ns
hold, func                                 +0.047 fast, +0.089 typ, +0.188     +0.060 fast, +0.119 typ, +0.188
                                           slow                                slow
slew and capacitance, slow                 210 and 3 pins (worst 2.249 ns)     188 and 0 pins (worst 1.496 ns)
slew at typical                            2 pins                              0 pins
clock-pin slew at typical                  141.28 ps                           139.53 ps
port-register skew, core_clk, func         0.207, 0.176, 0.125 ns              0.274, 0.196, 0.127 ns
antenna                                    0 nets                              2 nets on met5
routing, LVS                               0 opens, 0 shorts, 0 violations     0 opens, 0 shorts, 0 violations
DRC                                        0 markers over 236 rules            0 markers over 236 rules
static IR drop                             0.359% VPWR, 0.373% VGND            0.356% VPWR, 0.370% VGND
utilization                                49.6%                               49.5%
power (sign-off's workload)                45.92 mW                            42.96 mW
=========================================  ==================================  ==================================

The lock check read N/A, as in run M, because the run's folder had no locked copy beside it.

Own checks
----------

=====================  ====================================  ====================================
Check                  Run M                                 Run N2
=====================  ====================================  ====================================
four-state reset       pass                                  pass
floorplan and scan     pass                                  pass
utilization            pass, 46.00%                          pass, 46.00%
gated share            pass, 97.8%                           pass, 97.8%
clock tree, slow       fail: skew 1.104 ns, insertion        fail: skew 0.786 ns, insertion
                       3.870 ns                              3.461 ns
clock tree, typical    pass: 0.573 and 1.994 ns              pass: 0.423 and 1.805 ns
clock tree, fast       pass: 0.362 and 1.295 ns              pass: 0.277 and 1.181 ns
trunks                 fail: 547 misses on 567 nets          fail: 434 misses on 447 nets
scan shift             pass, 8 chains                        pass, 8 chains
idle power             pass, 11.2% (6.162 of 54.849 mW)      pass, 7.9% (3.837 of 48.371 mW)
=====================  ====================================  ====================================

The SRAMs' own idle and load power (0.090 of 11.699 mW in both runs) rests on their typical-only views and is an
estimate. Run N's own second round gave the same tree figures within 0.01 ns (skew 0.788 ns and insertion 3.480 ns
at slow).

Not done
--------

The first round's balance does not see the tree cells that the same round splits for clock-pin slew, and the second
round does not balance again. On run N's first-round block the balance alone would take the tree from 0.792 to
0.576 ns of skew with 219 cells changed (a balance session on that block, not applied). The balance may weaken a leaf
cell up to 0.2 ns of slew at slow, which let the typical clock-pin slew of run N reach 152.3 ps after its second
round. The trunk rule was not worked on.
