Two-row floorplan
=================

The second full pass routed a die of 1890.6 x 1512.3 um that the instance measure puts at 74% utilized, and no
macro orientation, halo, channel or blockage brought its global route below about 20,000 of overflow
(``floorplan_study.rst``). The outline is now sized for 46% by the instance measure, every instance over the core,
and the six macros stand in two rows against the north and south core edges with one band of logic between them
(``doc/plan.rst``, Floorplan). The RTL and the synthesized netlist are those of the second pass. All runs used
8 threads.

Outline
-------

``make floorplan`` sized the die at 2383.26 x 1906.72 um (4.544 mm2, inside the die_area_um2 goal of 4.40 to
4.68 mm2), and ``make check-utilization`` reads the floorplan database::

    check_utilization: macro      6 instances    1519579 um2
    check_utilization: tap    36882 instances      46147 um2
    check_utilization: cell   56219 instances     483031 um2
    check_utilization: core 2363.02 x 1884.96 um, 4454198 um2
    check_utilization: PASS utilization 46.00% (target 46% within 0.5 point)

The band between the macro rows is 1011.9 um tall. The four channels are 100 um wide and fenced to the 58 cells
that drive their macros' port-0 pins. ``make check-floorplan`` passes on the stitched database, with
``channel_cells (58 logic cells in channels, 0 outside their fence)``.

Runs
----

=====  ==========================================  =====================================================================
Run    Change                                      Result
=====  ==========================================  =====================================================================
A      first placement at density 0.60             legalization failed (DPL-0036) on 18 cells: the scan output buffers
                                                   at their pins in a south channel, and tie cells beside the macros'
                                                   tied port-1 pins on the core edges, more than 100 rows from a legal
                                                   site
B      cells in channels and halos moved to the    placed setup +0.005 ns at slow; tree insertion 3.452 ns, skew
       channel mouth before each legalization      0.736 ns; global route with the trunk rule restarted its passes 11
                                                   times in 15 minutes and was stopped; without the rule it overflowed
                                                   by 4,468, all within 400 um of the middle of the cluster
C      density 0.45, six drivers' copies drive     placed setup -1.155 ns (core reset recovery); tree insertion
       eight branch buffers, three trim passes     3.294 ns, skew 0.668 ns; global route without the rule overflowed
                                                   by 232, on the MAC engine's operand nets (``a_value``)
D      drivers 120 um apart, copies drive six      tree insertion 3.312 ns and skew 0.458 ns at slow, skew 0.217 ns at
       branch buffers                              fast; setup -0.358 ns and hold +0.223 ns after repair
E      router adjustments met1 0.30, met2 0.20,    global route overflow 0 with the trunk rule; legalization after
       met3 and met4 0                             antenna repair failed (DPL-0036) on 15 decap cells and 2 diodes in
                                                   the channel fences
F      channel fences made inclusive before decap  the same 17 cells failed legalization again, so an inclusive
       and antenna repair                          fence did not admit them either
G      fences lifted for decap and antenna         global route overflow 0; 6,058 decap cells and 2,414 diodes, 40 of
       repair and rebuilt with the new cells       them in the channels, where they join the fences; setup -2.651 ns
                                                   (TNS -43.1 ns) and hold +0.046 ns at global route
=====  ==========================================  =====================================================================

In run B the root buffer drove 28 copies of the unit gates and stage buffers (0.367 pF) with 0.559 ns of
transition, over the 0.5 ns clock limit, so the copies now drive six branch buffers each and the root 15 loads
(0.315 pF, 0.484 ns). The same run put every branch net of the tree at one spot in the middle of the cluster, where
the MAC engine's wiring is densest, and the global router relaxed the trunk rule there net by net, so the six
drivers now stand over 600 um of the band's middle line. Skew after trimming fell from 0.668 to 0.458 ns with that
change. Its cause was not traced.

Global route trials
-------------------

Global route alone was tried on the trees of runs C and D with other capacities per layer (adjustment is the share
of each layer's tracks held back from the router).

==========================================================  ======================  =========================
Adjustments, met1 to met5                                   Tree, trunk rule        Overflow
==========================================================  ======================  =========================
0.45, 0.35, 0.1, 0.1, 0.1 (the placer's values)             C, off                  232
0.45, 0.35, 0.02, 0.02, 0.02                                C, off                  231
0.40, 0.30, 0.1, 0.1, 0.1                                   C, off                  42
0.35, 0.25, 0.1, 0.1, 0.1                                   C, off                  1
0.30, 0.20, 0.1, 0.1, 0.1                                   C and D, off            0
0.30, 0.20, 0.1, 0.1, 0.1                                   D, on                   0, rule relaxed on 31 nets
0.30, 0.20, 0, 0, 0.1                                       D, on                   0, rule relaxed on 19 nets
==========================================================  ======================  =========================

The overflow lies on met1 and met2, so only the lower layers' adjustment moved it. The global router honours the
trunk rule where it can, but while its first passes still overflow it relaxes the rule net by net (GRT-0273), and
the relaxed nets keep default width. They are the root net and branch nets that leave the drivers through the dense
middle of the cluster. With the whole met3 and met4 capacity, the flow run E reported GRT-0273 18 times for its 317 trunk nets.
The router now takes met1 0.30, met2 0.20, met3 and met4 0 and met5 0.1 (``GRT_ADJUSTMENTS``), while placement keeps
its own values.

The congestion map of run E after the tree (``8_grt_congestion.png``) shows usage near capacity in one region above
the middle of the cluster, over the MAC engine, but no overflow. The placed layout is ``6_placed.png``.

Setup at global route
---------------------

The worst setup path of run G is in the gate averager: from the registered gate edge ``in_gate_edge[5]`` through
the leg-fraction arithmetic (compare, overlap and two subtractions of eight bits, 45 gate levels) to
``u_gate_avg.window_legs[73]``::

    in_gate_edge[5]$_DFF_PN0_/CLK                 3.085 ^  (launch, free branch of the tree)
    in_gate_edge[5]$_DFF_PN0_/Q            1.037  4.123 ^
    ...                                                    45 levels of nand2, nor2 and inverters
    u_gate_avg.window_legs[73]$_DFFE_PN0N_/D      16.930 v
    capture clock at the flop                     15.245   (2.425 ns of insertion, through the averager's gate)
    slack -2.651 (VIOLATED), 71 endpoints, TNS -43.1 ns

Two causes add up. The capture clock arrives 0.66 ns before the launch clock: after the root buffer, the four stages
of the free branch take 2.28 ns, starting on a clkbuf_2 of 0.659 ns, and the four of the averager's gated branch
take 1.75 ns. And the global router detours short nets out of the crowded
cells: net ``_13220_`` joins two cells 41 um apart in one column, and its route climbs to met3 and met4 and runs
30 um west and back, for 18.4 fF of wire against 5.6 fF on placement parasitics. On placement parasitics the same
database reads -0.17 ns with two endpoints failing (a session of its own on ``8_grt.odb``).

The core reset's recovery paths, through the reset synchronizer and an eleven-level buffered net, pass by 3.955 ns
in the same report. An earlier version of this record named them as the worst path, by misreading the report's
first group (asynchronous) as its worst.

Not done
--------

Detailed routing of run G was started, and it, the ECO and sign-off had not finished when this record was
written. Its first iteration left 76,344 violations, against 339,615 on the first outline.
The trunk rule is not yet honoured on every trunk net, so ``make check-trunks`` is expected to fail, and the clock
figures above rest on placement parasitics.
