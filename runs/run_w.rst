Run W, first full run of the repaired RTL
=========================================

Run W is ``make signoff`` from an empty folder in a fresh clone at ``2eb9e9e``, the first commit with the machine
model and core reset repairs (``runs/machine_model.rst``), at the pinned 8 threads on cores 0 to 8. Its purpose is
the layout of the repaired RTL, and with it the first power and IR-drop figures with the supply fed at the block's
met5 pins over the workload's running window. It ran in four invocations of the same command in the same folder, and one own check again:

1. at ``2eb9e9e``, to the second ECO timing pass; stopped in the first closing round when its session ended;
2. at ``2dbd73d``, which changes no flow input: the first closing round in full, whose result was set aside (below),
   stopped in the second;
3. at ``73a4c7e``, which adds the clock-pin slew step to the closing rounds (below; its first commit, ``be1aebb``,
   stopped after 36 s with ODB-0368): the closing rounds again and a first sign-off step, which failed on the
   transition of two scan nets; stopped before the own checks;
4. at ``36174c4``, which adds the slow-net round before the fill (below): from the fill to the end, where the idle
   power check stopped on the dump (below);
5. at ``2036e33``, ``make idle-power`` alone on the same final database and workload dump.

Each stage's stamp covers the content of its inputs, so each invocation kept every database that the one before
had finished and whose inputs had not changed.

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
second timing pass     3,404 s   setup at slow -0.210 ns, TNS -2.866 ns, hold -0.016 ns fast (run V: -0.384 ns);
                                 clock-pin slew at typical 0.230 ns, 91 pins over 0.135 ns
first closing round    3,556 s   129 cells changed, 20 of them tree cells upsized for clock-pin slew; four route
                                 attempts (DRT-1231); setup at slow -0.013 ns, hold +0.039 ns fast; clock-pin slew
                                 at typical 0.138 ns, 8 pins over 0.135 ns
second closing round   1,305 s   11 cells changed, 2 of them tree cells; setup at slow +0.036 ns
third closing round    884 s     8 cells changed; setup at slow +0.049 ns
fourth closing round   862 s     2 cells changed; setup at slow +0.063 ns, hold +0.049 ns fast, +0.207 ns slow
slow-net round         1,300 s   5 buffers on 3 nets, 8 nets routed again; setup at slow +0.062 ns, hold +0.046 ns
                                 fast (below)
finish, GDS            69 s      fill and decap; GDS streamed by KLayout
hand-off views         304 s     GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of both modes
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

Clock-pin slew in the closing rounds
------------------------------------

The second timing pass balanced 263 tree cells at slow, and its balance chose ``sdlclkp_1`` for leaf gates whose
sinks were early. After that pass's full route those gates drove their pins at up to 0.230 ns at typical on the
flow's extraction (0.362 ns at slow for ``_100267__part1``, 5 registers), against sign-off's 150 ps. The closing
rounds then kept every tree cell, so the first closing round, run in full at ``2eb9e9e`` before the change, ended at
0.228 ns with 86 pins over 0.135 ns (setup -0.008 ns). That round's result was set aside, and the closing round now
starts by listing, in a session at typical, every tree cell that drives a register clock pin over 0.135 ns, and gives
each the next stronger cell of its kind, as the timing passes do; the cell is legalized and its nets are routed again
with the round's other changes (flow/eco_fix.tcl). The first round so upsized 20 clock gates and the second 2; 6 pins
stay over 0.135 ns behind ``clkdlybuf4s`` delay cells, which have no stronger cell of their kind, at 0.138 ns.

Route attempts
--------------

In the first closing round, the detailed route stopped three times on DRT-1231 at ``RESET_B`` pins of unchanged
registers, one or two pins each time; each attempt starts again with the wires of the listed pins' nets and of every
net within 2 um of them removed as well, and the fourth attempt routed with 0 violations (four antenna rounds
followed). The same four pins came up in the same order in both invocations. The later rounds routed at the first
attempt.

Slow scan nets and the slow-net round
-------------------------------------

The first sign-off step on the fourth closing round's database (``signoff run signoff/avesta_engine.toml -j 8
--record`` at ``73a4c7e``, 2,221 s) ended with ``SIGNOFF FAIL``: 27 checks passed and ``electrical`` failed
with 25 pins over the 1.0 ns transition limit at slow, 3 at typical and 3 at fast, and one output over its capacitance
limit in shift mode. All of them sit on two nets of the test ports, which sign-off times although its modes hold
both ports constant:

================  =====  ==============  =============  =========================================================
Net               loads  half-perimeter  wire           at slow
================  =====  ==============  =============  =========================================================
``net23977``      13     481 um          3,702 um       2.58 ns at the ``SCE`` pins of three clock gates, 1.62 ns
(``scan_en``)                                           at ten registers; driver ``buf_6`` at 586 fF (limit 495)
``net23396``      11     1,642 um        1,885 um       1.04 ns at the reset bypass mux's select and ten antenna
(``scan_mode``)                                         diodes, behind a ``buf_16``
================  =====  ==============  =============  =========================================================

The second timing pass's full route made the detour of the first; the flow's electrical report lists both nets after
that pass and after every closing round. The closing rounds did not repair them: they buffer nets of at most three
loads, the resizer plans a wider net on its pins' placement, and both nets hold constants in the functional
constraints that the repair reads. The slow-net round after the fourth closing round (flow/eco_nets.tcl, at
``36174c4``) takes every net of 4 to 16 loads whose loads see more than 0.9 ns at slow on the extraction. It split
``net23977`` into three groups, each with a buffer at its centre, and put a repeater halfway along ``net23396`` and
along ``u_mac_engine.a_value[286]`` (5 loads, 0.951 ns): 5 buffers, 8 nets routed again at the first attempt, 0
router violations, 0 antenna nets, setup at slow +0.062 ns and hold +0.046 ns fast on the flow's extraction, and no
pin over any limit in the flow's electrical report. The round ran in a scratch folder from the same commit with the
fourth round's database and extraction linked in (cores 9 to 14, 8 threads, 1,300 s), while the first sign-off step
ran; its database, extraction, reports and stamp were then copied into the run's folder, where the stamp equals the
one that make computes, so make went on from the fill.

Clock tree by stage
-------------------

The clock tree's figures at slow were read afterwards on each stage's database and its own slow extraction, with the
commands of ``scripts/check_clock_tree.tcl`` (placement estimates for the clock tree and global route stages):

=====================  ========  ========  ======  ===================================================================
Stage                  Earliest  Latest    Skew    Tree change in the stage
=====================  ========  ========  ======  ===================================================================
clock tree             2.789     3.379     0.591
global route           2.827     3.407     0.580
detailed route         2.675     3.299     0.624
first ECO round        2.852     3.445     0.593   balance of 393 cells, full reroute
first timing pass      2.865     3.569     0.704   20 leaf gates upsized, no tree net moved by more than 116 um
second timing pass     2.818     3.770     0.952   balance of 263 cells, planned 2.737 to 3.414 ns, full reroute
closing rounds         2.806     3.775     0.914   22 leaf gates upsized; 0.949, 0.946, 0.914 and 0.961 ns
                       to 2.826  to 3.720  to
                                           0.961
final                  2.812     3.769     0.957
=====================  ========  ========  ======  ===================================================================

The second timing pass resized loads of both root nets and of two switch branch nets, and its global route then
detoured those four nets by 306 to 986 um (``clock_switch_branch_29`` from 1,454 to 2,440 um, ``clock_root_0`` from
1,410 to 2,181 um), which the closing rounds kept. The latest sink, ``u_switch_solver.accumulator[52]``, sits behind
``clock_root_1``, ``clock_switch_branch_18`` (1,958 um, 0.57 ns edge) and a leaf delay cell. The earliest,
``u_map_inductance_odd.read_data[12]`` at 2.812 ns, sits behind two clock gates on one and two loads, which no
smaller cell would slow.

On a copy of the final database, a closing round that balanced from the branch buffers down and a repair round after
it reached 2.829 to 3.666 ns (0.837 ns) at slow, 0.449 and 1.888 ns at typical and 0.292 and 1.230 ns at fast, with
hold +0.051 ns at fast and clock-pin slew 138.3 ps at typical, but left setup at slow at -0.020 ns on the flow's
extraction and the trunk count at 438 misses. The balance held through its route (latest sink +0.007 ns against its
plan). ``cb4f558`` puts that balance into the first two closing rounds and keeps the timing passes to the leaf level;
the passes' part was not tried on run W.

Sign-off and own checks
-----------------------

The sign-off step of the last invocation (``signoff run signoff/avesta_engine.toml -j 8 --record``, signoff 1.6d)
took 1,917 s on the final database and ended with::

    SIGNOFF PASS avesta_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

===================================  ==================================================================================
Figure                               Run W
===================================  ==================================================================================
setup, func                          +0.064 ns at slow (``total_kept[47]`` of MAC lane 1 to ``u_map_lookup.column[6]``),
                                     +3.914 ns typical, +4.491 ns fast
setup, shift                         +1.849 ns at slow
hold, func                           +0.078 ns fast, +0.158 ns typical, +0.216 ns slow
hold, shift                          +0.078 ns fast
clock-pin slew at typical            138.28 ps (at most 150)
port-register skew                   core_clk 0.330 ns at slow in func mode (at most 0.5), 0.478 ns in shift mode (at
                                     most 1.2); host_clk 0.075 ns
transition, capacitance              no pin over any limit at any corner, in either mode
DRC, LVS, antenna                    0 markers of 236 KLayout rules, LVS clean, 0 nets over the ratio
IR drop, static                      VPWR 0.034611% (0.623 mV, at ``u_map_inductance_odd``), VGND 0.034778% (0.626 mV,
                                     at ``u_map_current_odd``), fed at 207 and 210 met5 pin shapes
power, typical                       92.77 mW over 831,467 to 985,922 ns of the workload run, 41.75 mW of it in the
                                     SRAMs, 23.53 mW in the clock network
synthesis, die                       59,743 cells; 2400.28 x 1920.32 um, 4.609 mm2; 49.7% placed
mutants, coverage                    28 of 30 and 18 of 20 caught; lines 100%, branches 99.5%
gate-level simulation                24 of 24 items pass on the synthesized netlist
===================================  ==================================================================================

The power and IR-drop figures rest on the SRAMs' typical-only views and their stated power, so they are estimates.
``--record`` rewrote ``runs/signoff.csv`` with run W's figures. ``signoff run signoff/avesta_engine.toml --release
-j 6`` on the same databases, from a clone at ``0686643`` (which commits that file) with the locked limits beside it,
on cores 9 to 14, took about 2,650 s and ended with::

    SIGNOFF PASS avesta_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock and the record (23 of 23 figures) among the passed checks.

The own checks that followed: four-state reset, floorplan and scan, utilization (45.97% on the floorplan database),
gated share (97.9%, 7,807 of 7,974 flops), scan shift (8 chains, 0 mismatches) and idle power (7.5% of full load for
the standard cells, 3.822 of 51.241 mW) pass. The idle power check first stopped with ``std::stoll`` in OpenSTA's VCD
reader: the workload's dump now holds enough signals that Verilator gives some of them identifier codes beginning with
``#``, such as ``#:*`` of a testbench constant of the machine tests, and the reader takes any such token for a time.
The window script (scripts/vcd_window.py, ``2036e33``) now renames those codes (967 of them), and the check ran again
on the same database and dump. The clock tree check fails at slow (core_clk skew 0.957 ns against 0.6 ns, insertion
2.812 to 3.769 ns against 3.5 ns; typical 0.503 and 1.938 ns and fast 0.332 and 1.264 ns pass), and the trunk check
finds 439 misses on 448 trunk nets. ``make signoff`` therefore exits with a failure. Both misses stand in
``signoff/pending``.
