Run Y, layout of the RTL repaired for the leg and stator resistances
====================================================================

Run Y is ``make signoff`` from an empty folder in a fresh clone at ``923d7be``, at the pinned 8 threads on cores 0 to
7. It lays out the RTL repaired for review findings M8 and M9 (the leg drop inside the phase difference, the current
and flux fractions) together with the repairs for M6 and M7, with the supply pins at the met5 strap ends only and the
timing passes and closing rounds of ``cb4f558`` (leaf-level balance in the passes, balance from the branch buffers
down on kept wires in the first two closing rounds). Run X, the layout of the RTL before M8 and M9, is superseded by
it.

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
========================  =======  ===============================================================================

The switch loop lost the history weights' registers and the machine step six product terms, and gained the current
and flux fractions, so the netlist is 671 cells smaller than run X's and the die 0.039 mm2 smaller.

The second timing pass found the routed tree at 2.890 to 3.820 ns at slow (skew 0.930 ns): the full reroute of the
first pass undid its leaf-level balance, as the second pass did on run W. The latest sinks are to be read on that
pass's database before the closing rounds.

The run had not finished when this record was written; its later stages, sign-off and own checks will be added here.
