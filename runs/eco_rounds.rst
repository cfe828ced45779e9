ECO on sign-off's extraction
============================

Run K's ECO repaired setup to +0.001 ns on its own extraction before the reroute, read -0.959 ns after it, and
sign-off then read -1.474 ns. Two causes were found. The ECO extracted with the ORFS pattern rules, which read 0.43 ns
better than sign-off's max-RC calibre rules at the slow corner on the same block, and the nets that the repair
creates or changes carry no extracted parasitics until they are routed. The ECO now extracts as sign-off does, in
three sessions side by side (slow with max RC, fast with min RC, typical with nominal RC), and a second round
(``flow/eco_timing.tcl``) repairs the first round's block on its own extraction. Global route calls its setup repair
again while it gains.

Trials on run K's databases
---------------------------

Each trial ran in a scratch folder at 3 or 4 threads on a copy of a run K database.

=====================================================  ===============================================================
Trial                                                  Result
=====================================================  ===============================================================
global route, setup repair called while it gains       -1.583, -1.054 and -0.944 ns after three calls; the stage
(run K's tree, 4 threads)                              ended at -0.938 ns (TNS -8.08 ns) against -1.534 ns (TNS
                                                       -31.05 ns), in 759 s
ECO extraction with the calibre rules, on run K's      setup -1.473 ns (TNS -31.26 ns), 320 slew and 3 capacitance
ECO result                                             pins at slow; sign-off read -1.474 ns (TNS -31.38 ns), 320
                                                       and 3 on the same block
second round's repair on that result                   151 cells resized and 7 buffers for slew; setup -0.228,
                                                       -0.139, -0.055 ns after three calls, and -0.174 ns after a
                                                       fourth; 9 hold buffers; 360 cells changed, 1,153 nets to route
second round's incremental route                       DRT-1231 on an unchanged flop's reset pin at each of four
                                                       attempts, the last in its second iteration (34,032
                                                       violations after the first)
=====================================================  ===============================================================

So setup repair stays at three calls in the ECO, where the resizer times the nets that it changes on wire-load
estimates (EST-0027), and both rounds route the whole block again on its guides beyond 200 touched nets. An
incremental route that runs out of pin-access retries does the same.

Run L
-----

Run L is ``make signoff`` in an empty build folder at the pinned 8 threads. Synthesis, placement and the tree ran at
commit ``c2b6573`` and repeated run K to the figure (setup -0.167 ns after the tree's repair, tree latency 3.000 to
3.574 ns at slow, -2.518 ns and TNS -657.23 ns before the global-route repair). Global route and detailed route ran
at ``38a1eb3``. The ECO ran at later commits, as its faults were found:

=================================  ==============================  ==============================
Stage                              Run K                           Run L
=================================  ==============================  ==============================
global-route setup repair calls    one, -1.586 ns                  six: -1.583, -1.054, -0.944,
                                                                   -0.773, -0.614, -0.567 ns
setup at global route (stage end)  -1.534 ns, TNS -31.05 ns        -0.652 ns, TNS -2.17 ns
hold at global route               +0.224 ns slow, +0.054 fast     +0.224 ns slow, +0.056 fast
antenna diodes at global route     1,825 (canary at 4 threads)     1,772
global-route stage time            11 min                          11 min (663 s)
detailed route                     14 iterations, 41 min, 0        9 iterations, 31 min, 0
                                   violations                      violations
=================================  ==============================  ==============================

First round
~~~~~~~~~~~

On sign-off's extraction the routed block read -1.157 ns (TNS -40.66 ns) at slow after the tree-cell edits, with 690
slew, 1 capacitance and 261 antenna violations and 330 clock pins over 135 ps at typical (worst 178.5 ps). The round
upsized 53 tree cells, split 20, added 44 useful-skew buffers, and its repair reached +0.002 ns in one setup call
(346 cells resized and 18 buffers for slew, 22 resized, 15 pin swaps and 2 clones for setup, 34 hold buffers). With
536 cells changed and 1,749 nets touched, the whole block was routed again. Three attempts were needed:

- At commit ``d6ce137`` the incremental global route ran at the router's default pass count and relaxed the trunk
  rule on one net every three to four minutes. It was stopped after 57 minutes with 18 nets relaxed. The route now
  takes the stage's 8 passes and allows what congestion is left (``01bd5d0``).
- At ``01bd5d0`` the global route relaxed 2 nets and ended with congestion (GRT-0115), and the detailed route was
  clean after 17 iterations. The first antenna round's route then stopped with DRT-0352: the diode nets that
  ``repair_antennas`` routed came back with guides marked congested, which the detailed router refuses. Those guides
  are now written again unmarked, and the first round leaves antennas to the second (``d135d0d``).
- At ``d135d0d`` the round finished in 51 minutes: 0 router violations after 17 iterations and 266 antenna nets
  (left to the second round). Clock-pin slew at typical fell from 178.5 to 172.0 ps, with 97 pins still over 135 ps.

Its extraction then read -5.315 ns (TNS -27.18 ns) at slow. The two clones of the setup repair had been placed next
to their loads on the net of ``_92342_`` (``a211oi_4``), 370 um away, which then drove 316 fF with a 5.2 ns edge.
The resizer had timed the changed net on a wire-load estimate, and on extracted parasitics it cannot buffer such a
net (RSZ-0075): the second round's repair at ``d135d0d`` stayed at -4.16, -4.06 and -4.09 ns and was stopped. The
second round (``6ff6cf5``) now puts a ``buf_16`` beside every driver over the 1.0 ns limit to take its loads beyond
50 um (43 drivers here, ``_92342_`` among them), and its setup repair skips gate cloning and buffer removal.

Second round
~~~~~~~~~~~~

The second round (``6ff6cf5``) read the first round's result at -5.315 ns, with 331 slew, 6 capacitance and 266
antenna violations. It gave 43 drivers a far-load buffer, resized 77 cells and added 1 buffer for slew, and resized
71 cells with 39 pin swaps in three setup calls. Its own view stayed at -4.04, -3.82 and -3.92 ns, because the nets
that lost their far loads keep their old extracted load until they are routed again. With 178 cells changed and 510
nets touched, the whole block was routed again (0 violations). The first antenna round left 40 nets over the ratio
and 0 router violations, and the second round's route stood at 40 violations after its ninth iteration when the run
was stopped, to leave time for this record.

The routed block before the antenna rounds (``10_eco_timing_routed.odb``) was extracted at every corner in a separate
session, as sign-off extracts it:

======================================  ==============================  ==============================
Figure (func, slow)                     After the first round           After the second round's route
======================================  ==============================  ==============================
setup                                   -5.315 ns                       -3.094 ns
TNS                                     -27.18 ns                       -109.98 ns
worst endpoint                          MAC lane ``digit_two[7]``       MAC lane ``multiplicand[1]``
slew and capacitance violations         331 and 6                       65 and 2
hold at slow and fast                   +0.189 and +0.026 ns            +0.182 and +0.043 ns
shift setup and hold at slow            +2.596 and +0.261 ns            +2.503 and +0.260 ns
======================================  ==============================  ==============================

The far-load buffers and the setup repair removed the 5.2 ns edge and most slew misses, but the total negative slack
grew fourfold, now on the MAC lanes' multiplicand registers. Which change caused that was not found. The 43 buffers
add a stage on every path through their drivers, and 11 of those drivers are repair buffers with 11 to 45 far loads.

What was not run
----------------

Run L has no finished ECO, no final database, no GDS and no sign-off. The own checks were not run on it. The figures
above come from the ECO's own sessions and the separate extraction, not from sign-off. The tree with two root buffers
(``runs/two_root_tree.rst``) was committed after run L had built its tree.

The resizer's two limits on extracted parasitics shape the next attempt: it times the nets that it changes on
wire-load estimates (EST-0027), and it cannot buffer a net (RSZ-0075). A repair on the parasitics of a fresh global
route, which read within 3 ps of sign-off on run I's routed block (-1.534 against -1.531 ns), avoids both. The
guides that the detailed router saves are incomplete for that (EST-0026 on reset and scan pins, +2.125 ns on run L's
first-round result).

Cause of the second round's slack
---------------------------------

A timing session on the second round's routed block, with sign-off's max-RC extraction at slow, listed 74 failing
endpoints (TNS -109.98 ns). Only 16 of them (TNS -7.84 ns) pass through a far-load buffer. The worst path runs from
``u_step_ctrl.ms_slot[0]`` to lane 0's ``multiplicand[1]`` through two buffers that the round's setup repair had
split off a load (``split24838``, a ``buf_1``, and ``split24836``, a ``buf_2``):

==================  ===========  ==========  ==========
Cell                Load (pF)    Edge (ns)   Delay (ns)
==================  ===========  ==========  ==========
``split24838``      0.242        4.396       3.609
``split24836``      0.365        2.751       3.210
==================  ===========  ==========  ==========

The resizer had timed both new nets on wire-load models, that is without their wire (EST-0027), as it had the first
round's clones. So the fault lies in the parasitics that the repair works on, not in the far-load buffers.

Placement estimates under the extraction
----------------------------------------

OpenROAD keeps the resizer's own estimate only when the block was estimated by it. So the ECO now estimates the whole
block from its placement first and then reads the extraction, which replaces the estimate on every net that it
holds; the resizer estimates again only the nets that it changes. On the first round's block (run L), with the
extraction read over the estimate, the slack was that of the extraction alone (-5.315 ns), and no EST-0027 warning
came. ``repair_design`` then resized 76 cells and buffered 4 nets (RSZ-0075 no longer stops it), and one setup call
reached +0.011 ns.

The placement estimate on met2's values reads far better than the extraction: +0.805 ns against -1.156 ns on run
L's routed block before the ECO. Over 530 sampled nets with wire, the max-RC extraction held 1.47 times the
estimated wire capacitance (median 1.41, 1.48 on the 105 nets over 10 fF). The repair scales the slow corner's wire
capacitance by 1.47 for the nets that it estimates; the fast corner keeps the nominal value, which errs toward hold.

Both rounds now repair the same way (``repair_block`` in ``flow/eco_procs.tcl``), without gate cloning or buffer
removal. The far-load buffers are gone from the second round.
