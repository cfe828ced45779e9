Run Z, closing rounds with the decap room and the clock trim
=============================================================

Run Z lays out the same RTL as run Y (review findings M6 to M9 repaired) and signs it off. It starts from run Y's
second ECO timing pass: the folder of run Y was copied, and ``make signoff`` restarted by content from the first stage
whose inputs had changed.

* At ``f307651`` (decap room in the closing rounds) make ran again from the first closing round: four closing rounds
  and the slow-net round, at the pinned 8 threads on cores 0 to 7.
* That folder was copied again, and at ``e5f6143`` and ``3b51ed4`` make ran again from the slow-net round, whose shell
  had changed (``flow/eco_round.sh``): slow-net round, clock trim, fill, GDS, hand-off views, sign-off and the own
  checks, at 8 threads on cores 8 to 14. ``flow/clock_trim.tcl`` of ``3b51ed4`` is the file that the stage ran.

Synthesis to the second timing pass are run Y's (``runs/run_y.rst``, made at ``923d7be``); no stage file of those
stages changed since. No stage stamp was written by hand.

Cause of the setup miss of run Y
--------------------------------

Run Y's closing rounds resized cells of the worst paths and legalized them with every unchanged cell locked. The
global route stage fills the free sites at the supply drop hot spots with decap (200 pF), and those hot spots lie on
the switch solver, where the worst paths are. Read on run Y's final database, the row of the maj3_1 behind both
setup misses (``_101115_``) had 2.4 um free within 30 um on either side, and the rows above and below it 3.2 and
1.8 um; the rest of those rows was logic and decap. The legalizer therefore moved each upsized cell to the nearest gap,
86 to 184 um away, and the rounds either lost the path (round 2 at ``923d7be``: -1.607 ns) or put the cell back.

``flow/decap_room.tcl`` removes, before each legalization of a closing round and of the slow-net round, the decap
under each changed cell and, where the cell still overlaps another, the decap within one cell width of it in its
row, or else the nearest decap at least as wide within 10 um. On run Y's final database, that maj3_1 as maj3_2 then
legalized 0.46 um from its place; with only the nearest wide decap removed it had moved 21 um.

A probe of the fourth round alone, at ``f307651`` on run Y's third-round database, ended at +0.013 ns at slow on the
flow's extraction (run Y's fourth round: -0.015 ns), and sign-off on that database (after the slow-net round, fill and
GDS) found setup met and failed only on the pending row that still listed the miss. That probe is not the product.

Closing rounds
--------------

==========  ============  ===========  =====================================  ======================================
Round       Time          Setup, slow  Changes                                Decap removed
==========  ============  ===========  =====================================  ======================================
input       (run Y)       -0.174 ns    second pass's result, TNS -1.307 ns
1           1,645 s       +0.041 ns    244 cells, 541 nets rerouted, 188      23 cells (0.865 pF); 37 changed cells
                                       tree cells balanced, 0 cells put back  overlapped another
2           1,437 s       +0.100 ns    22 cells, 8 tree cells upsized for     none; 2 changed cells overlapped
                                       clock-pin slew, 0 put back
3           289 s         +0.100 ns    nothing open, input kept
4           310 s         +0.100 ns    nothing open, input kept
slow-net    88 to 107 s   +0.100 ns    no slow net, input kept
==========  ============  ===========  =====================================  ======================================

Setup figures are the flow's own extraction at the aged slow corner in func mode. Hold after round 2 was +0.044 ns at
fast and +0.260 ns at slow. Run Y's rounds, with the legalizer moving upsized cells, had ended at -0.036, -0.033,
-0.027 and -0.015 ns.

Sign-off before the clock trim
------------------------------

``make signoff`` on the slow-net round's result at ``b163ed1`` (the flow of ``f307651``, with the pending row of run
Y's setup miss removed) ended with ``SIGNOFF PASS``, 28 checks passed, setup +0.099 ns at slow and hold +0.087 ns at
fast. Its own checks failed on the clock tree at slow (skew 0.621 ns, insertion 3.458 ns) and on the trunks (453
misses on 477 trunk nets). That database is superseded by the clock trim's.

Clock trim
----------

Read with ``make check-clock-tree`` on a database after the slow-net round (cores 8 to 14), ``core_clk`` came at slow
2.837 to 3.458 ns (skew 0.621 ns). The latest sink, ``u_switch_solver.stage3_neutral[267]``, stood behind
``skew_1328156``, a clkbuf_2 that the first ECO round put there for useful skew; the next latest sink came at 3.409 ns.
The clock trim (``flow/clock_trim.tcl``) took that buffer out:

* its delay was 0.275 ns late at slow;
* the register's setup slack at slow was 0.387 ns before;
* the first judgement compared the worst hold slack over both corners (0.242 ns) with the late delay at slow and kept
  the buffer, so ``3b51ed4`` judges each corner with that corner's delay;
* its net was routed again alone, with 0 router violations and no antenna net, in 598 s;
* setup at slow on the flow's extraction went from +0.100 to +0.095 ns, hold at fast from +0.044 to +0.048 ns.

Sign-off
--------

``make signoff`` on the clock trim's result ended with ``SIGNOFF PASS``, 28 checks passed. Sign-off and the own checks
gave:

==========================  ==================================================  ===================================
Check                       Run Z                                               Run Y
==========================  ==================================================  ===================================
setup at slow (func)        +0.094 ns                                           -0.014 ns, 2 endpoints
setup at slow (shift)       +3.542 ns                                           +3.544 ns
hold                        +0.087 ns fast, +0.171 typical, +0.258 slow         +0.077, +0.160, +0.276 ns
clock tree at slow          skew 0.560 ns, insertion 3.397 ns (2.838 to 3.397   skew 0.607 ns, insertion 3.444 ns
                            ns), met
clock tree, typical / fast  0.334 and 1.793 ns / 0.227 and 1.184 ns, met        0.335 and 1.795 / 0.225 and 1.180
clock-pin slew, typical     140.6 ps                                            140.6 ps
port-register skew, func    0.206 ns core_clk, 0.085 ns host_clk (slow)         0.203 ns core_clk
trunks                      452 misses on 476 trunk nets                        453 on 477 (run V: 433 on 447)
static IR drop              0.235% (4.23 mV) VPWR, 0.227% (4.09 mV) VGND, fed   the same
                            at the strap ends only
power, running window       93.54 mW at typical                                 93.54 mW
idle power ratio            7.7% (3.971 of 51.744 mW, standard cells)           7.7%
flops behind a clock gate   97.8%                                               97.8%
utilization                 45.99% floorplan, 49.93% placed (78,788 cells)      45.99%, 49.93%
DRC, LVS, antenna, routing  clean; 0 of 75,561 signal nets open                 clean
==========================  ==================================================  ===================================

The worst setup path at slow runs from ``u_switch_solver.voltage_carry[5]`` to ``u_switch_solver.voltage[1]``. The
shift-mode setup figures are sign-off's, both from ``core_rst_n`` to ``u_switch_sets.chip_select_n``. The eight scan
chains shift bit for bit, and the four-state, floorplan, utilization, gated-share and idle power checks pass. The
trunk check fails, as for run Y: the closing rounds route every trunk net again from its guides, and the router
escapes their pins on met1 and met2. The SRAMs' views and power are typical only, so every SRAM path, the power and
the IR figures are estimates.

Removed decap
-------------

Round 1 removed 23 decap cells (0.865 pF of the 200 pF target), round 2 none; fill closes the freed sites. 5,014
decap cells remain in the final database before fill.

Reproducing
-----------

From an empty folder, ``make signoff`` at the commit that this record lands with rebuilds run Z with the flow of
``3b51ed4``, from synthesis on. The stages before the closing rounds have not changed since ``923d7be``.

