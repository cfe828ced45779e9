Run O
=====

Run O is ``make signoff`` at the pinned 8 threads with the ECO's second round replaced by two timing passes. Its build
folder started from a copy of run N2's stages up to the first ECO round, whose inputs were unchanged, so the first
stage that make ran was the first pass, on run N's first-round block (tree, routes and first round as in
``runs/run_n.rst``).

* The first pass ran at ``8015240``. An earlier start of it at ``0ef2993`` was stopped (below).
* The second pass ran at ``e467af4``, started with ``make signoff -o build/flow/10_eco_pass.odb``, so that make took
  the first pass's block as it stood and did not run the first pass again with the new script. A clean make at
  ``e467af4`` runs both passes with that script.

Slew misses of run N2
---------------------

``scripts/study_slew_nets.tcl`` on run N2's final database, given the pins of sign-off's slew report at slow, puts
the 188 pins on 9 nets (wire length from the routed shapes, half-perimeter from the pin boxes; pins counted with the
driver):

================================  =====  =====  ======  =======  ===============================================
Net                               pins   over   HPWL    wire     driver
================================  =====  =====  ======  =======  ===============================================
``detour_14_net`` (scan enable)   56     56     666 um  1947 um  ``buf_8`` placed by the detour rule
``detour_12_net`` (scan enable)   50     50     748 um  1693 um  ``buf_8`` placed by the detour rule
``net23279`` (scan enable)        50     50     812 um  1765 um  ``buf_8`` of the global-route repair
``net23329``                      19     19     352 um  549 um   ``buf_2``
``u_mac_engine.a_value[60]``      12     4      880 um  939 um   ``sdfrtp_4`` register
four two- and three-pin nets      2-3    9      12 to   23 to    ``a22oi_4``, ``o21ai_4``, ``a2111oi_0``,
                                                230 um  626 um   ``nor3_1``
================================  =====  =====  ======  =======  ===============================================

The loads of the first three are the clock gates' and registers' ``SCE`` pins. The detour rule of run N2 took a wide
net whose routed wire exceeds twice its pins' half-perimeter, which any net of fifty pins does, and gave it one
``buf_8`` beside the old driver, so the new net kept the whole route. The resizer then timed the new net on its
placement estimate and left it alone.

Changes
-------

* The detour rule takes nets of at most three loads.
* A net of four loads or more whose loads see more than 0.8 ns at slow on the extraction is split: its loads are cut
  in two along the longer side of their box until each group holds at most 12 loads within 250 um of
  half-perimeter, and each group gets a ``buf_4`` (``buf_8`` above six loads) at its centre.
* The second round runs twice (``10_eco_pass`` and ``10_eco_timing``), each pass on the extraction of the one before,
  with a setup margin of 0.05 ns and up to eight antenna rounds.
* A pass upsizes the tree cells that drive clock pins over 135 ps at typical, and balances the tree again when the
  slow skew exceeds 0.55 ns (second pass only; the first pass balanced without upsizing).
* The second pass routes every signal net again on its guides but keeps the wires of the clock nets that it does not
  touch.

Incremental route
-----------------

The start at ``0ef2993`` routed only the 1,204 touched nets. The router stopped with DRT-1231 on the ``RESET_B`` pins
of unchanged ``sdfrtp_1`` registers on reset nets that the pass had touched (``stage2_vth[34]`` and
``stage3_neutral[106]``, then ``stage1_vth[156]``, then ``value[428]``), one or two at a time over three attempts,
although the retries destroyed the wires of 24 and 12 nets around them. The fallback that then destroyed every signal
wire and routed the block again in the same session kept the failed attempt's 15,210 violations through all of its
iterations and reported the route complete. That make was stopped, and the passes route every signal net again.
The retries and fallback of ``eco_detailed_route`` are therefore not known to work; none of the later routes needed
them.

A route of the first pass's block with the 2,866 clock nets' wires kept and the 63,565 other wires destroyed ran its
first iteration without DRT-1231 (a trial session, stopped after that iteration), and the second pass uses that
split.

First pass
----------

=============================================  ============================================================
Figure (ECO's extraction, slow unless named)   First pass (``8015240``)
=============================================  ============================================================
tree before, balance plan                      2.660 to 3.452 ns, plan 2.774 to 3.350 ns (218 cells)
detoured nets buffered, wide nets split        7, and 81 nets with 291 buffers
setup repair's own estimate                    +0.021 ns
cells changed, nets touched                    643 and 1,204 (every signal and clock net routed again)
antenna rounds                                 52, 12, 3, 1, 0 nets
setup before and after                         -2.075 ns (TNS -23.54) and -2.233 ns (TNS -44.60)
hold at slow and fast after                    +0.188 and -0.018 ns
slew pins over 1.0 ns after                    29 (run N2's second round: 188)
tree after                                     2.862 to 3.651 ns (0.788 ns)
clock-pin slew at typical after                174.6 ps, 103 pins over 135 ps
time                                           4,981 s
=============================================  ============================================================

Splitting took the slew misses from 188 to 29. The route of every clock net moved the tree away from the balance's
plan by 0.09 to 0.30 ns, and the balance had weakened leaf cells, so the typical clock-pin slew rose to 174.6 ps.
The worst setup path runs from ``u_step_ctrl.ms_slot[5]`` to lane 0's ``digit_two[2]``. It crosses two nets with
0.146 pF behind a ``nor2_4`` (1.42 ns of slew) and 0.102 pF behind an ``o21ai_4`` (1.13 ns), and its capture clock
arrives 0.44 ns before its launch clock (a useful-skew delay cell of the first round on the capture side).

Second pass
-----------

=============================================  ============================================================
Figure (ECO's extraction, slow unless named)   Second pass (``e467af4``)
=============================================  ============================================================
tree before, balance plan                      2.862 to 3.651 ns, plan 2.753 to 3.454 ns (208 cells)
tree cells upsized for clock-pin slew          27
detoured nets buffered, wide nets split        4, and 18 nets with 72 buffers
setup repair's own estimate                    +0.056 ns
cells changed, nets touched                    424 and 891
signal wires routed again, clock nets kept     63,890 and 2,541
antenna rounds                                 107 nets after the route, then 11, 1, 0
setup before and after                         -2.272 ns (TNS -42.24) and -0.439 ns (TNS -3.99)
hold at slow and fast after                    -0.208 and -0.155 ns
slew pins over 1.0 ns after                    5, on two nets
clock-pin slew at typical after                145.3 ps, 36 pins over 135 ps
time                                           2,860 s
=============================================  ============================================================

The pass took setup from -2.233 to -0.439 ns and left 5 slew pins. They lie on two nets that no rule of the pass
takes: ``_25924_`` (three pins over 230 um, routed in 626 um, under the detour rule's 660 um, 1.53 ns behind an
``a22oi_4``) and ``_44382_`` (two pins, 1.15 ns behind an ``o21ai_4``). The resizer times them on the extraction
but plans its repair on the pins' placement, by which the drivers suffice, so it changes nothing on them.

Sign-off, below, found 110 of the 2,541 kept clock nets open, so the figures of this pass that rest on the clock
tree (hold, skew) come from partial parasitics of those nets. The worst hold path at slow (-0.206 ns by sign-off)
launches from ``u_sine_table.read_data[17]`` through the memory branch at 2.139 ns and captures
``u_sine_lookup.word[17]`` at 3.256 ns behind ``clock_lookup_leaf_18``, which the first pass's balance had changed
from ``clkdlybuf4s15_1`` to ``clkdlybuf4s25_2`` (a session with the functional constraints on the pass's slow
extraction). Whether the open nets or the route moved these paths was not found.

Sign-off
--------

The sign-off step of run O reported (the ``signoff`` command, run by hand after the make was stopped, below)::

    FAIL  routing      3 of 7 items passed, 969 s
    FAIL  antenna      1 of 2 items passed, 164 s
    FAIL  drc          3 of 6 items passed, 1393 s
    FAIL  lvs          10 of 11 items passed, 865 s
    FAIL  parasitics   0 of 3 items passed, 238 s
    OPEN  electrical   17 of 19 items passed, 238 s
    OPEN  slack        38 of 45 items passed, 241 s
    SIGNOFF FAIL avesta_engine (not signed off): 21 passed; failed: routing, antenna, drc, lvs, parasitics; open:
    slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================  ==================================  ==================================
Check                                      Run N2                              Run O
=========================================  ==================================  ==================================
setup, func, slow                          -0.531 ns, 17 endpoints, 2.72 ns    -0.447 ns, 28 endpoints, 4.19 ns
hold, func                                 +0.060 fast, +0.119 typ, +0.188     -0.094 fast, -0.083 typ, -0.206
                                           slow                                slow (18 endpoints)
slew and capacitance, slow                 188 and 0 pins (worst 1.496 ns)     5 and 0 pins (worst 1.527 ns)
clock-pin slew at typical                  139.53 ps                           145.46 ps
port-register skew, core_clk, func         0.274, 0.196, 0.127 ns              0.330, 0.227, 0.157 ns
antenna                                    2 nets on met5                      0 nets (the pending row then fails)
routing and LVS                            clean                               110 clock nets open
DRC                                        0 markers                           283 on met3 and met4 (172 m3.6,
                                                                               110 m4.4a, 1 m3.2)
parasitics                                 every net                           110 nets partial at every corner
static IR drop                             0.356% VPWR, 0.370% VGND            0.355% VPWR, 0.370% VGND
power (sign-off's workload)                42.96 mW                            42.44 mW
=========================================  ==================================  ==================================

The opens, the DRC markers and the partial parasitics all lie on clock nets whose wires the second pass kept while
it routed every other net again. The router reported no violation, and its own checker does not report opens. The
committed flow therefore routes every net again in each pass (``55e28cb``).

Make and the own checks
-----------------------

The make that ran the second pass with ``-o build/flow/10_eco_pass.odb`` went on to the final picture, whose
recipe calls make again; that inner make does not inherit ``-o``, found the first pass's stamp changed and started
the first pass again. It was stopped, and the remaining steps ran as top-level commands on the finished database:
``make image`` with ``-o``, the sign-off command as the ``signoff`` target runs it, and each own check as its own
make target with ``-o`` and the ``signoff`` target's settings (the three corners of ``check-clock-tree`` one by one).

=====================  ====================================  ====================================
Check                  Run N2                                Run O
=====================  ====================================  ====================================
four-state reset       pass                                  pass
floorplan and scan     pass                                  pass
utilization            pass, 46.00%                          pass, 46.00%
gated share            pass, 97.8%                           pass, 97.8%
clock tree, slow       fail: skew 0.786 ns, insertion        fail: skew 0.941 ns, insertion
                       3.461 ns                              3.370 ns
clock tree, typical    pass: 0.423 and 1.805 ns              pass: 0.528 and 1.766 ns
clock tree, fast       pass: 0.277 and 1.181 ns              pass: 0.355 and 1.162 ns
trunks                 fail: 434 misses on 447 nets          fail: 437 misses on 447 nets
scan shift             pass, 8 chains                        pass, 8 chains
idle power             pass, 7.9% (3.837 of 48.371 mW)       pass, 7.1% (3.370 of 47.595 mW)
=====================  ====================================  ====================================

Run O's clock figures rest on the partial parasitics of the 110 open clock nets. The SRAMs' own idle and load power
(0.090 of 11.699 mW) rests on their typical-only views and is an estimate.

Run O2
------

Run O2 repeats the second pass at ``55e28cb``, which routes every net again, clock nets included, on a copy of run
O's build folder up to the first pass (``make handoff -o build/flow/10_eco_pass.odb`` in a worktree at
``55e28cb``, then the picture, the sign-off command and the own checks as top-level commands, as for run O). Up to
its route it made the same choices as run O's second pass (424 cells changed, 891 nets touched).

=============================================  ==================================  ==================================
Figure (ECO's extraction, slow unless named)   Run O, second pass                  Run O2, second pass
=============================================  ==================================  ==================================
setup after                                    -0.439 ns (TNS -3.99)               -0.643 ns (TNS -4.69)
hold at slow and fast after                    -0.208 and -0.155 ns                +0.173 and +0.001 ns
slew pins over 1.0 ns after                    5                                   8
antenna rounds                                 107, 11, 1, 0 nets                  98, 13, 0 nets
clock-pin slew at typical after                145.3 ps, 36 pins over 135 ps       149.7 ps, 36 pins over 135 ps
time                                           2,860 s                             3,099 s
=============================================  ==================================  ==================================

Its sign-off reported::

    FAIL  antenna      1 of 2 items passed, 154 s
    OPEN  electrical   17 of 19 items passed, 217 s
    OPEN  slack        44 of 45 items passed, 219 s
    SIGNOFF FAIL avesta_engine (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable:
    lock, frozen, rebuilt, levels, faults, record

The antenna check found no net over the ratio and failed on its item ``pending/*``: the pending row for run N2's two
antenna nets covered nothing. The row is removed from ``signoff/pending``, and ``signoff run --only antenna`` on run
O2's database with that list reported ``PASS  antenna      1 of 1 items passed, 72 s``.

=========================================  ==================================  ==================================
Check                                      Run N2                              Run O2
=========================================  ==================================  ==================================
setup, func, slow                          -0.531 ns, 17 endpoints, 2.72 ns    -0.649 ns, 23 endpoints, 4.83 ns
setup, shift, slow                         +2.971 ns                           +3.048 ns
hold, func                                 +0.060 fast, +0.119 typ, +0.188     +0.058 fast, +0.114 typ, +0.173
                                           slow                                slow
slew and capacitance, slow                 188 and 0 pins (worst 1.496 ns)     8 and 0 pins (worst 1.507 ns)
clock-pin slew at typical                  139.53 ps                           149.93 ps
port-register skew, core_clk, func         0.274, 0.196, 0.127 ns              0.245, 0.175, 0.124 ns
antenna                                    2 nets on met5                      0 nets
routing, LVS, parasitics                   clean                               clean
DRC                                        0 markers over 236 rules            0 markers over 236 rules
static IR drop                             0.356% VPWR, 0.370% VGND            0.356% VPWR, 0.370% VGND
utilization                                49.5%                               49.6%
power (sign-off's workload)                42.96 mW                            43.07 mW
=========================================  ==================================  ==================================

The clock-pin slew passes by 0.07 ps; the pass's own view read 149.7 ps against its 135 ps aim, because the
upsizing covers only the cells over the limit before the pass and the balance and the reroute then move the edges.

=====================  ====================================  ====================================
Check                  Run N2                                Run O2
=====================  ====================================  ====================================
four-state reset       pass                                  pass
floorplan and scan     pass                                  pass
utilization            pass, 46.00%                          pass, 46.00%
gated share            pass, 97.8%                           pass, 97.8%
clock tree, slow       fail: skew 0.786 ns, insertion        fail: skew 0.674 ns, insertion
                       3.461 ns                              3.428 ns
clock tree, typical    pass: 0.423 and 1.805 ns              pass: 0.374 and 1.777 ns
clock tree, fast       pass: 0.277 and 1.181 ns              pass: 0.255 and 1.167 ns
trunks                 fail: 434 misses on 447 nets          fail: 434 misses on 447 nets
scan shift             pass, 8 chains                        pass, 8 chains
idle power             pass, 7.9% (3.837 of 48.371 mW)       pass, 7.9% (3.864 of 48.965 mW)
=====================  ====================================  ====================================

The SRAMs' own idle and load power (0.090 of 11.699 mW) rests on their typical-only views and is an estimate, as
does every figure on an SRAM path.

Findings
--------

* Splitting wide nets works: the slew misses went from 188 (run N2) to 29 after the first pass and 5 after the
  second. The five sit on two small nets that the resizer leaves alone because their pins' placement says the
  driver suffices.
* Antenna repair in up to eight rounds reached 0 nets in both passes (five rounds and three rounds).
* The setup misses stay on the MAC lanes' digit registers (-0.447 ns in run O, -0.649 ns in run O2). The worst path
  crosses nets of 0.10 to 0.15 pF behind single gates, and each pass's full reroute moves those nets again: the
  passes' repairs estimated +0.021 and +0.056 ns, and the routes gave -2.233 and -0.439 ns (run O) or -0.643 ns
  (run O2) on the same choices.
* A full reroute of the clock nets undoes a balance made on the routed block in part (first pass: plan 0.576 ns,
  result 0.788 ns; run O2's second pass: plan 0.701 ns, result 0.674 ns by the own check), and keeping the clock
  wires instead leaves clock nets open. Neither way closed the slow skew.
* An incremental route after the passes' edits stops on ``RESET_B`` pins without access, and the retries of
  ``eco_detailed_route`` do not recover from it.
