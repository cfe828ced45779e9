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

Hold broke in this pass. The worst hold path at slow (-0.208 ns, from a session with the functional constraints on
the pass's slow extraction) launches from ``u_sine_table.read_data[17]`` through the memory branch at 2.139 ns and
captures ``u_sine_lookup.word[17]`` at 3.256 ns behind ``clock_lookup_leaf_18``, which the first pass's balance had
changed from ``clkdlybuf4s15_1`` to ``clkdlybuf4s25_2``. Twenty endpoints miss at slow, all but one of them
``u_sine_lookup.word`` bits. The pass repairs hold before it routes, on the extraction with placement estimates for
the changed nets; how the route then moved these paths by up to 0.26 ns was not found in this run.
