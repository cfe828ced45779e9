Routed pass at density 0.30
===========================

Run I of ``routing_density.rst`` is the first clean detailed route of the two-row floorplan. This record gives the
sign-off command's reading of that routed database, the ECO's trials on it, and run J, the same flow at the pinned
8 threads from global placement on.

Sign-off of run I before the ECO
--------------------------------

``signoff run signoff/avesta_engine.toml --only routing,antenna,drc,lvs,slack,clocks,electrical,placement,macros,
parasitics`` ran on run I's routed database, with ``10_eco.odb`` a copy of ``9_route.odb`` (no ECO), finished and
streamed to GDS by the flow's own stages. Its verdict was SIGNOFF FAIL, with these results:

==========  ========  ==============================================================================================
Check       Result    Figures
==========  ========  ==============================================================================================
routing     pass      0 opens of 65,947 signal nets, 0 shorts, 0 rule violations
drc         pass      236 KLayout rules, no marker
lvs         pass      397,038 instances, 66,238 nets and 328 ports compared; 0 opens, 0 shorts, 0 faults at the
                      edges of either SRAM
placement   pass
macros      pass
parasitics  pass
antenna     open      261 nets over the ratio, worst 585 against 400 on met1
slack       open      setup -1.531 ns at ss_100C_1v60 in func, 135 of 17,435 endpoints (TNS -64.5 ns), from
                      ``in_gate_level[4]`` to ``u_gate_avg.closed_legs[73]``; every other item passes: hold +0.064 ns
                      at ff_n40C_1v95, recovery +5.168 ns, removal +0.071 ns, shift setup +2.661 ns
clocks      open      clock-pin slew 176 ps at tt_025C_1v80 on 66 of 7,532 pins (at most 150); port-register skew
                      0.229 ns slow, 0.143 ns typical, 0.103 ns fast on core_clk in func (at most 0.5)
electrical  open      688 pins over 1.0 ns of slew at slow, worst 1.511 ns on ``_61535_/B`` and its antenna diode; 2
                      pins over their capacitance limit, ``u_map_current_even.u_macro/dout0[23]`` at 31.4 fF
                      against 27.6 fF
==========  ========  ==============================================================================================

The routing, DRC and LVS rows of ``signoff/pending`` were removed, since nothing failed under them.

SRAM edges
----------

On the second full pass's unfinished route, LVS found 8,394 wires touching the SRAMs' inner metal at their edges.
On run I's clean route it finds none. The SRAMs' LEF obstructions on met1 and met2 cover the macro from 0.62 um
inside its edge, while the kit's GDS draws met1 and met2 no closer than 8.5 um to the edge (read with KLayout's
Python module: 8.67 to 471.58 by 8.02 to 389.46 um in the 1 kbyte macro, 8.55 to 674.92 by 8.06 to 407.93 um in the
2 kbyte one). Only pins reach the edge, on met3 and met4. So the obstructions are stricter than the layout, and the
earlier faults were the unfinished route's shorts through the obstructions.

ECO trials on run I
-------------------

``flow/eco.tcl`` was run on run I's routed database (6 threads, the trial's folder):

- Extracted before repair: setup -1.100 ns (TNS -22.6 ns) at slow and hold -0.021 ns at fast. Open items: 407
  slew and 2 capacitance violations and 261 antenna nets.
- ``repair_design`` resized 252 cells and added 9 buffers. Setup repair reached -0.413 ns in its first call, so
  the ECO now calls it again while it gains at least 10 ps: -0.175 ns in the second call, -0.183 ns in the third.
  Hold repair added 28 buffers.
- 562 cells were added or changed, and 1,768 nets were to be rerouted.
- The first incremental detailed route stopped with DRT-1231 on the reset pins of four flops that the ECO had not
  touched. Destroying the wire of each such pin's net did not help: the same pin failed again. With the wires of
  every net within 2 um of the pin destroyed as well, the route got past pin access.
- That incremental route then stalled: 46,577, 36,843, 36,307, 27,016, 25,787, 25,467, 25,364, 25,321, 25,309 and
  25,309 violations after its first ten iterations, 10,112 of them met3 spacing. The router keeps the wires of
  every net that it is not given, so 1,768 nets had no room to move in the crowded regions. The trial was stopped.

The ECO now destroys every signal wire and routes the whole block again on the updated guides when more than 200
nets are touched, and it routes the diode nets of its antenna rounds incrementally with at most twelve iterations.

Run J
-----

Run J was the committed flow at 8 threads with PLACE_DENSITY 0.30, from global placement on. Its placement, tree
and global route repeated run I (setup -0.167 ns after the tree's repair, tree latency 3.000 to 3.574 ns at slow,
overflow 0, setup -1.534 ns at global route), as did its first detailed-route iteration (66,136 violations). The
machine was replaced during its ECO, so it has no further figures.

Run K
-----

Run K is ``make signoff`` in an empty build folder at the pinned 8 threads. Synthesis to detailed route ran at commit
``471e7f1`` and repeated run I to the figure: setup -0.167 ns after the tree's repair, tree latency 3.000 to 3.574 ns
and skew 0.574 ns at slow, global route overflow 0 with setup -1.534 ns (TNS -31.05 ns) and hold +0.054 ns, and a
clean detailed route in 14 iterations (41 minutes). Global placement took 17 minutes, placement repair 12, the tree
11 and global route 11.

The run was stopped and resumed twice, make taking it up at the stage whose inputs had changed:

- The ECO of commit ``79e44e4`` found 382 clock pins over 135 ps at typical (worst 0.191 ns at
  ``u_map_current_even.address[0]``), and four of the 85 tree cells that drive them were memory-gate copies
  (``sdlclkp_4``) with neither a stronger cell nor a split. The run was stopped in the reroute, and the split was
  extended to clock gates (``bb8b34d``).
- The finish stage then failed its region check (DPL-0033) on ``ANTENNA_1880``, a diode that the ECO's antenna
  repair had placed in the row that the edge of ``channel_south_0`` cuts (the fence ends at y = 427.42 um, 0.38 um
  into the row). The finish now removes the channel fences first (``5156eb8``).

ECO of run K
~~~~~~~~~~~~

Figures from the ECO's own extraction (``10_eco.summary.txt``):

==============================================  ==============================  ==============================
Item                                            Routed database                 After the ECO
==============================================  ==============================  ==============================
setup at slow                                   -1.098 ns (TNS -22.47 ns)       -0.959 ns (TNS -5.75 ns)
hold at fast                                    -0.021 ns                       -0.007 ns
clock-pin slew at typical (flow extraction)     0.191 ns, 382 pins over 135 ps  0.149 ns, 77 pins over 135 ps
slew and capacitance violations (slow)          407 and 2                       not counted by the ECO
antenna nets                                    261                             4
detailed-route violations                       0                               5
==============================================  ==============================  ==============================

The ECO upsized 63 tree cells and split 22 (4 of them memory-gate copies) for clock-pin slew, and added 43 useful-skew
buffers on the capture registers of 43 leaf nets (0.20 to 0.53 ns each, every one within its launched paths' spare slack and the tree's latest sink). Setup repair then read
-0.118 ns after its first call and +0.001 ns after its second. Hold repair added 35 buffers in func mode and 5 in
shift mode (+0.051 ns at fast). With 505 cells changed and 1,616 nets touched, every signal wire was routed again:
66,441 violations after the first iteration and none after the fourteenth. The antenna rounds found 279, 45 and
16 nets and put in 658, 92 and 38 diodes; each round's incremental route started from 19,391, 4,285 and 1,804
violations and stopped within twelve iterations with 5 left.

The repair before the reroute works on the routed parasitics of the unchanged nets, and the nets that it creates
or changes have none until they are routed. After the reroute the worst path, from ``u_step_ctrl.ms_slot[2]`` to
``u_mac_engine.lanes[1].u_lane.digit_two[6]``, carries a ``clkinv_1`` driving 89 fF at 1.295 ns of slew, which the
repair had not seen.

Sign-off of run K
~~~~~~~~~~~~~~~~~

``signoff run signoff/avesta_engine.toml`` on the finished database gave SIGNOFF FAIL with 22 checks passed:

==========  ========  ==============================================================================================
Check       Result    Figures
==========  ========  ==============================================================================================
drc         pass      236 KLayout rules, no marker
clocks      fail      every item passes: clock-pin slew 147.45 ps at typical on ``u_map_lookup.row[11]`` (at most
                      150), port-register skew 0.256 ns slow, 0.191 ns typical, 0.135 ns fast on ``core_clk``; the
                      check fails only because ``signoff/pending`` still listed it
routing     fail      0 rule violations and 0 shorts; 13 of 66,066 signal nets open, all of them nets of split tree
                      cells (``clock_mac_leaf_16_split_net`` and 12 more)
lvs         fail      the same 13 opens; 0 shorts, 0 faults at the SRAM edges
parasitics  fail      the same 13 nets have partial parasitics at each corner
slack       open      setup -1.474 ns at ss_100C_1v60 in func, 105 of 17,439 endpoints (TNS -31.38 ns), from
                      ``u_step_ctrl.ms_slot[2]`` to ``u_mac_engine.lanes[1].u_lane.digit_two[6]``; hold +0.048 ns at
                      ff_n40C_1v95, +0.126 ns typical, +0.205 ns slow; shift setup +2.608 ns
electrical  open      320 pins over 1.0 ns of slew at slow (worst 2.751 ns at ``u_map_lookup.row_g_q_0[5]/D``), 12
                      at typical, 3 at fast; 3 pins over their capacitance limit at slow (``wire24625/X`` 150.9 fF
                      against 81.5 fF)
antenna     open      4 nets over the ratio (worst 440.9 against 400 on met1)
==========  ========  ==============================================================================================

Because the 13 open nets carry only part of their wiring, the clock-pin slew and the timing of their registers
rest on partial parasitics.

The split nets were created before ``global_route -start_incremental``, so the global router never saw them, they
got no guides, and the detailed router left each in pieces. With the incremental global route started before the
clock edits, all 65 nets of split cells and useful-skew buffers have guides after ``global_route -end_incremental``
on run K's routed database (a truncated ECO session with the order of commit ``4593867``); that order has not
yet been run through the reroute and sign-off.

Own checks of run K
~~~~~~~~~~~~~~~~~~~

The own checks ran on run K's final database after the sign-off command, one by one with the settings of the
``signoff`` target, because the run's own loop over them was stopped:

=====================  ========  ===========================================================================
Check                  Result    Figures
=====================  ========  ===========================================================================
four-state reset       pass      1,768 core cycles without an unknown control output
floorplan and scan     pass      8 chains, 7,532 of 7,532 scan flops on a chain
utilization            pass      46.00% on the floorplan database
gated share            pass      97.8% (7,363 of 7,532 flops)
clock tree             fail      13 clock nets without parasitics (the open split nets) at every corner
trunks                 fail      582 misses on 558 trunk nets
scan shift             pass      8 chains, 0 mismatches
idle power             pass      11.2% (standard cells 6.070 of 54.241 mW; SRAMs typical only, estimate)
=====================  ========  ===========================================================================

The clock tree check was first stopped by the antenna diodes on clock nets and was narrowed (``runs/own_checks.rst``).
Of the trunk misses, 45 are leaf nets that the useful-skew buffers emptied of registers, which carry no rule after the
reroute, and the rest are wires off met3 and met4 beyond pin access, as on run I.
