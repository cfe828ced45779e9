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
========================  =======  ===============================================================================

The switch loop lost the history weights' registers and the machine step six product terms, and gained the current
and flux fractions, so the netlist is 671 cells smaller than run X's and the die 0.039 mm2 smaller.

The run had not finished when this record was written; its later stages, sign-off and own checks will be added here.
