Run Y, layout of the RTL repaired for the leg and stator resistances
====================================================================

Run Y is ``make signoff`` from an empty folder in a fresh clone at ``923d7be``, at the pinned 8 threads on cores 0 to
7, up to its second ECO timing pass. It lays out the RTL repaired for review findings M8 and M9 (the leg drop inside
the phase difference, the current and flux fractions) together with the repairs for M6 and M7, with the supply pins at
the met5 strap ends only and the timing passes of ``cb4f558`` (leaf-level balance before each full route). The
closing rounds ran three times from the second pass's database (Closing rounds, below), and the last of them, with
the flow of ``b9703de``, made the final database. Run X, the layout of the RTL before M8 and M9, is superseded by it.

========================  =======  ===============================================================================
Stage                     Time     Result
========================  =======  ===============================================================================
synthesis                 98 s     64,394 cells (run X: 65,065)
floorplan                 7 s      die 2407.18 x 1925.76 um (4.636 mm2), core 2386.94 x 1904.00 um
power grid                15 s     70 ``VPWR`` and 70 ``VGND`` met5 straps, 140 pin shapes each, all at strap ends
scan                      8 s      7,716 scan flops on eight chains, 116 clock gates take ``scan_en``
global placement          1,300 s  utilization 45.99% of the core
timing repair             1,247 s  setup at slow -0.132 ns, TNS -0.745 ns (run X: -0.167 ns)
clock tree                836 s    setup at slow +0.063 ns after repair, hold +0.050 ns at fast; core_clk at slow
                                   2.743 to 3.402 ns (skew 0.659 ns), at fast 1.037 to 1.336 ns
global route              1,170 s  overflow 0, 2,376 antenna diodes; setup at slow -0.487 ns, TNS -5.929 ns
detailed route            2,186 s  0 router violations, 316 nets over the antenna ratio
first ECO round           3,218 s  tree at slow 2.609 to 3.382 ns (skew 0.773 ns), balanced to 2.610 to 3.370 ns;
                                   setup at slow -0.246 ns, TNS -0.782 ns, hold +0.043 ns at fast
first timing pass         3,748 s  leaf-level balance planned 2.887 to 3.425 ns (skew 0.538 ns) from 2.887 to 3.466
                                   ns; setup repair to +0.054 ns before its route; 0 router violations and 0 antenna
                                   nets after four antenna rounds
second timing pass        3,550 s  routed tree at slow 2.890 to 3.820 ns, no balance gained; setup at slow -0.059 ns
                                   before and -0.138 ns after its repair and full route, hold +0.039 ns at fast
========================  =======  ===============================================================================

The switch loop lost the history weights' registers and the machine step six product terms, and gained the current
and flux fractions, so the netlist is 671 cells smaller than run X's and the die 0.039 mm2 smaller.

Closing rounds
--------------

The flow of ``923d7be`` ran the four closing rounds and the slow-net round on the second pass's result. The first
round balanced 188 tree cells on kept wires, from 2.846 to 3.694 ns at slow to a plan of 2.846 to 3.426 ns, and the
second round found 2.843 to 3.481 ns (skew 0.637 ns), so the balance on kept wires held where the passes' balance
before a full route had not. Setup went the other way:

=====  ===============  ==============================================================
Round  Setup at slow    Cause
=====  ===============  ==============================================================
1      -0.323 ns        244 cells changed, the legalizer moved some of them 184 um
2      -1.607 ns        a nand4_4, an xor2_4 and a nand2_8 of the worst path moved
                        114 to 136 um when upsized; TNS -62.8 ns
3      -0.184 ns        the repair took back most of round 2's loss
4      -0.172 ns        4 cells changed; the slow-net round found no net
=====  ===============  ==============================================================

The repair sizes a cell where it stands and estimates its nets there, but each round legalizes the changed cells
with every other cell locked, so a larger cell in a full row goes to the nearest gap, up to 184 um away. The worst
path of round 2 (``stage6_sum[51]`` to ``stage7_fraction[35]``) arrived 1.26 ns later that way::

    10_eco_fix    _071942_ sky130_fd_sc_hd__nand4_2 2238.36 818.72
    10_eco_fix_2  _071942_ sky130_fd_sc_hd__nand4_4 2124.28 786.08
    10_eco_fix    _073229_ sky130_fd_sc_hd__xor2_2 2236.52 829.6
    10_eco_fix_2  _073229_ sky130_fd_sc_hd__xor2_4 2233.76 965.6

The sign-off of that database (``make signoff`` at ``2275b3a``, the flow of ``923d7be``) failed on setup (-0.173 ns at
slow, 13 endpoints, TNS -1.631 ns) and on slew (5 pins up to 1.303 ns at slow, behind a nor2_1 and a clkinv_1 moved
by the same legalization), and passed its other checks.

Commit ``7550c39`` puts back every cell that the repair resized and the legalizer moved more than 10 um, and
``b9703de`` lets the fourth round first free the unchanged cells within 10 um of such a cell. The rounds ran again
from the second pass's database:

=====  ===============  =========================================================================================
Round  Setup at slow    Put back
=====  ===============  =========================================================================================
1      -0.036 ns        4 cells moved 54 to 122 um (a nand2_4, an xor2_2, a maj3_2 and a buf_6)
2      -0.033 ns        the maj3_2 and the buf_6 again
3      -0.027 ns        the same two; one cell changed
4      -0.015 ns        11 cells freed within 10 um; the buf_6 now stands within 10 um, the maj3_2 moved 86 um
                        and was put back
=====  ===============  =========================================================================================

The fourth round at ``7550c39``, without the room, ended at -0.028 ns. A fifth round with 25 um of room (``68c3c40``,
reverted at ``0f94d95``) freed 22 cells, moved them up to 27 um and still put the maj3_2 back at 14.7 um, and it
opened a new worst path from ``u_step_ctrl.ms_slot[2]`` into a MAC lane (-0.025 ns). Each round took 23 to 35
minutes at 8 threads.

The slow-net round found no net after the fourth round, and a trial that buffered the maj3_1 of the worst path at
its driver (``aeac770``, ``b5cfc47``, reverted at ``bef012e``) left the maj3_1 driving 0.023 pF and took the other
endpoint behind it to -0.038 ns, so the slow-net round of ``b9703de`` stands.

Sign-off
--------

Rounds 1 to 3 of the final database ran at ``7550c39`` on cores 8 to 14. ``make signoff`` went on from them at
``b9703de`` (fourth round, slow-net round, fill, GDS, hand-off views, sign-off and the own checks) on cores 0 to 6,
all at 8 threads. The change of ``b9703de`` acts only where ``ECO_FIX_ROOM`` is set, in the fourth round, so the stage
stamps of rounds 1 to 3 were written again for ``b9703de`` in the copied folder rather than the rounds run again. The
flow at ``bef012e`` is that of ``b9703de``.

Sign-off ended with ``SIGNOFF FAIL``, 28 checks passed and ``slack`` failed::

    FAIL  slack        44 of 45 items passed, 410 s
        fail setup/func/ss_100C_1v60: -0.01445 ns (at least 0), u_switch_solver.bank_one[11]$_DFFE_PN0P_/Q to
        u_switch_solver.stage6_carry[85]$_DFFE_PN0P_/D; 2 of 18100 endpoints miss, by 0.02034 ns in all

Both missing paths end behind ``_101115_``, the maj3_1 that drives ``u_switch_solver.bank_result[181]`` with 0.046 pF
at slow (1.445 ns), which no round could upsize without moving it 86 um. Sign-off and the own checks gave:

==========================  ================================================  ===================================
Check                       Run Y                                             Run W (RTL before M6 to M9)
==========================  ================================================  ===================================
setup at slow (func)        -0.014 ns, 2 endpoints (missed)                   +0.064 ns
setup at slow (shift)       +3.544 ns                                         +1.849 ns
hold                        +0.077 ns fast, +0.160 typical, +0.276 slow       +0.078, +0.158, +0.216 ns
clock tree at slow          skew 0.607 ns (missed by 7 ps), insertion 3.444   skew 0.957 ns, insertion 3.769 ns
                            ns (2.838 to 3.444 ns)
clock tree, typical / fast  0.335 and 1.795 ns / 0.225 and 1.180 ns           0.503 and 1.938 / 0.332 and 1.264
clock-pin slew, typical     140.6 ps                                          138.3 ps
trunks                      453 misses on 477 trunk nets                      439 on 448 (run V: 433 on 447)
static IR drop              0.235% (4.23 mV) VPWR, 0.227% (4.09 mV) VGND,     0.035% per rail, fed along the
                            fed at the strap ends only                        straps
power, running window       93.54 mW, 41.74 mW of it in the SRAMs             92.77 mW, 41.75 mW
flops behind a clock gate   97.8% (7,549 of 7,716)                            97.9%
utilization                 45.99% floorplan, 49.93% placed                   45.97%, 49.7%
DRC, LVS, antenna, routing  clean                                             clean
==========================  ================================================  ===================================

Halted with its clocks running, the standard cells draw 3.972 mW against 51.741 mW under load (7.7%, at most 15%),
and the eight scan chains shift bit for bit (``make idle-power``, ``make scan-shift``). Every own check except the
clock tree and the trunks passed.

The clock tree meets insertion at every corner and skew at typical and fast, and at slow it misses skew by 7 ps,
against run V's 0.776 ns and 3.594 ns. The trunk rule is no nearer: the router applies one layer range to every net
and routes the 477 trunk nets again from their guides in each round. The worst IR drop lies near the middle of the
die, at the switch solver's clock branches, 1,200 um from either strap end. The SRAMs' views and power are typical
only, so the power and IR figures are estimates.
