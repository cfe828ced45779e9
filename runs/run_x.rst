Run X, first layout of the RTL with exact neutral weights and the star's limit
===============================================================================

Run X is ``make signoff`` from an empty folder in a fresh clone, at the pinned 8 threads on cores 0 to 7. Its
purpose is the layout of the RTL repaired for review findings M6 and M7 (``runs/machine_model.rst``), with the supply
pins at the met5 strap ends only, so that sign-off judges the static IR drop with the supply fed where the chip feeds
the block.

First start, at ``8c8bf40``
---------------------------

========================  =======  ===============================================================================
Stage                     Time     Result
========================  =======  ===============================================================================
synthesis                 131 s    64,487 cells (run W: 59,743)
floorplan                 7 s      die 2417.30 x 1933.92 um (4.675 mm2), core 2397.06 x 1912.16 um
power grid                19 s     70 ``VPWR`` and 70 ``VGND`` met5 straps, 140 pin shapes each, every one at a strap end
global placement          1,674 s  utilization 46.00% of the core
timing repair             1,480 s  setup at slow -3.792 ns, TNS -118.8 ns (run W: -0.565 ns)
clock tree                1,168 s  setup at slow -1.451 ns after repair (run W: -0.007 ns); core_clk at slow 2.712 to
                                   3.341 ns (skew 0.629 ns)
========================  =======  ===============================================================================

The 24 worst endpoints after the clock tree were ``left_out_held`` and the start registers of the sigma and flux
dividers. The worst path runs from the map's conductance register through the star's limit to
``left_out_held[14]``, and arrives at 16.105 ns against a required time of 14.655 ns::

    Startpoint: u_mac_engine.value[200]$_DFFE_PN0P_
    Endpoint: u_mac_engine.left_out_held[14]$_DFFE_PN0P_
    -1.451   slack (VIOLATED)

The limit and the dividers' operand logic sat in one cycle. The run was stopped during global routing, and commit
``da76469`` registers the limit one cycle before the dividers start and forms the conductance left out from the same
subtraction that decides the clip. On the synthesized netlist without wires the limit's registers then arrive at
10.37 ns, against 11.86 ns for the lanes' multiplicand, whose path sets the margin of every run. The other endpoints
were within 0.11 ns of run W's after its clock tree (the worst at -0.01 ns, ``u_map_lookup.row[3]``).

Second start, at ``da76469``
----------------------------

The same folder, so the views were kept and every later stage ran again. Make was stopped once more as the detailed
route began and started again at ``c8d5e5b``, whose changes to the timing passes and closing rounds
(``cb4f558``, ``runs/run_w.rst``, Clock tree by stage) act only from the first ECO round on; the detailed route then
started afresh.

========================  =======  ===============================================================================
Stage                     Time     Result
========================  =======  ===============================================================================
synthesis                 104 s    65,065 cells
floorplan, power grid     22 s     as in the first start
global placement          1,473 s  utilization 46.06% of the core
timing repair             1,435 s  setup at slow -0.167 ns, TNS -1.1 ns (run W: -0.565 ns)
clock tree                1,221 s  setup at slow +0.081 ns after repair, hold +0.137 ns slow and +0.051 ns fast;
                                   core_clk at slow 2.769 to 3.337 ns (skew 0.568 ns), at fast 1.058 to 1.340 ns
global route              -        overflow 0; setup at slow -0.156 ns, TNS -1.989 ns, hold at fast -0.023 ns;
                                   410 trunk nets with their rule
detailed route            2,340 s  0 router violations, 267 nets over the antenna ratio; core_clk at slow 2.651 to
                                   3.503 ns (skew 0.852 ns) on its extraction before the first ECO round's balance
========================  =======  ===============================================================================

The first ECO round's balance planned 2.649 to 3.520 ns at slow from 2.651 to 3.503 ns, a wider spread than it
started from, and changed 471 tree cells; it also upsized 73 tree cells and split 13 for clock-pin slew at typical
(355 pins over 0.135 ns, worst 0.1615 ns). The latest sinks after the detailed route, 0.17 ns later than after the
clock tree stage, are to be read on the route's database.

The first ECO round took 3,186 s (run W: 1,711 s) and ended at setup -0.611 ns and TNS -2.483 ns at slow, hold
+0.028 ns at fast, on its extraction. The first timing pass, the first with the balance kept to the leaf level,
found the tree at 2.940 to 3.634 ns at slow and planned 2.948 to 3.530 ns (skew 0.582 ns) by changing 401 leaf cells
and upsizing 12 for clock-pin slew; its first setup repair call reached +0.016 ns before its route.

The run had not finished when this record was written; its later stages, sign-off and own checks will be added here.
