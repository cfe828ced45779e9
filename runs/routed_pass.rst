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

Run J is the committed flow at 8 threads with PLACE_DENSITY 0.30, from global placement on. Its placement, tree
and global route repeat run I: setup -0.167 ns after the tree's repair, tree latency 3.000 to 3.574 ns at slow,
global route overflow 0, setup -1.534 ns at global route, and 66,136 violations after the first detailed-route
iteration, as in run I.
