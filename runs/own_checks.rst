Own checks on broken inputs
===========================

Each check that the project writes was run once on a broken input and failed, and once on the clean input and
passed. The broken inputs were scratch copies under ``build/``. The first four come back with ``make check-demos``,
which fails unless each check fails on its broken copy with the expected line and not on the clean input.

===========================  ==============================================  ==================================================
Check                        Broken input                                    Failing line
===========================  ==============================================  ==================================================
starting utilization         sine table macro removed                        ``FAIL utilization 41.71%`` (clean: 46.00%)
gated share                  switch-solver flops clocked from ``core_clk``   ``FAIL gated share 53.3% (3992 of 7484 flops``
clock tree                   last ``host_clk`` leaf buffer made a delay      ``host_clk skew 0.959 insertion 2.773 (miss)``
                             cell
clock tree                   placed database, no tree                        ``FAIL clock core_clk has no buffer between port
                                                                             and sinks``
clock tree, every corner     typical parasitics file removed                 ``typical FAIL no parasitics file``, slow and fast
                                                                             still run
clock tree, every corner     session that exits without a verdict            ``fast FAIL no verdict``
clock trunks                 rule dropped from ``core_clk``                  ``miss: core_clk has no non-default rule``
clock trunks                 default-width met3 segment on ``host_clk``      ``miss: host_clk has 1 segments narrower than its
                                                                             rule``
clock trunks                 tree database without wires                     ``FAIL no trunk net has wires``
floorplan and scan           database before scan stitching                  ``FAIL chain_cover (0 of 7532 scan flops on a
                                                                             chain)``
scan shift                   two flops of other kinds swapped in chain 5     ``chain 5 after 2849 edges: scan_out 0, expected 1``
scan shift                   a scan input tied to its own flop's output      1,730 mismatches
scan shift                   chain list with 7 chains                        ``holds 7 chains, the design has 8``
idle power                   load and idle windows swapped                   ``ratio 3517.6% (limit 15%)``, ``IDLE POWER FAIL``
idle power                   activity from a wrong scope                     ``load window annotates 326 of 179854 pins (0.2%)``
idle power                   clock gate scopes renamed in the idle dump      ``113 of 113 clock gate outputs have no activity
                                                                             from the idle window``
GDS stream-out               one via renamed in the DEF                      ``gds: FAILED, 47127 vias in the layout, 47128 in
                                                                             the DEF``
GDS stream-out               tap cell missing from the cell GDS              ``gds: FAILED, 1 masters have no drawn layout``
four-state reset             no core reset (``SKIP_CORE_RESET``)             unknown control outputs after reset
===========================  ==============================================  ==================================================

The starting utilization check now reads the floorplan database and counts every instance over the core, standard
cells as their scan twins, as the floorplan sizes the outline. The clock tree target runs the slow, typical and fast
corners each in its own session and fails at the end if any missed. On the second full pass's final database it read
skew 1.075, 0.644 and 0.418 ns and insertion 4.032, 2.129 and 1.382 ns (slow, typical, fast), and failed.

On run K's final database the clock tree check first stopped at every corner on 216 pins that it could not judge,
the ``DIODE`` pins of antenna diodes that the ECO put on clock nets. A diode loads the net but has no clock pin, so
the check now passes over ``sky130_fd_sc_hd__diode_*`` on its ``DIODE`` pin and still fails on any other unknown
load. It then failed at every corner on the 13 open clock nets of that database, which have no parasitics
(``runs/routed_pass.rst``). ``make demo-clock-tree`` then ran on run M's final database, which carries antenna
diodes on its clock nets, with placement parasitics at slow: the clean database read core_clk skew 0.929 ns and
insertion 3.829 ns (a miss of its own) and host_clk 0.089 and 1.667 ns, the database with the slowed ``host_clk``
leaf read host_clk 2.275 and 3.849 ns (miss), and the placed database failed with no buffer between port and sinks.
Both demonstrations ended "failed as expected". Since the clean input misses on core_clk there, the first one tells
the two apart by the host_clk verdict alone.

Two faults were found this way in the checks themselves. The idle power script first passed with the clock gate
scopes renamed (ratio 10.5%), because the gate pins kept the load window's activity, and it now clears every pin's
activity before each window. The first gate-level simulation annotated only 28.2% of the pins, because Verilator left
nets whose names begin with an underscore out of the dump, and the build now passes ``--trace-underscore``.

Idle power on the placed database
---------------------------------

``make idle-power`` on the placed database of ``runs/timing_repair.rst`` (62,034 cells, no clock tree, placement
parasitics) simulated the whole workload on the gate-level netlist with Verilator and the kit's functional models,
and annotated 179,854 of 179,854 pins in each window, at the typical corner:

==========  ==========  =============  ========  ==============  ====================
Window      Sequential  Combinational  Clock     Standard cells  SRAMs (estimate)
==========  ==========  =============  ========  ==============  ====================
load        10.168 mW   11.050 mW      1.807 mW  23.025 mW       11.699 mW
idle        0.607 mW    0.000 mW       0.047 mW  0.655 mW        0.090 mW
==========  ==========  =============  ========  ==============  ====================

The ratio is 2.8% against the 15% limit. The clock tree from the root to the gates runs in idle, so the ratio will
rise once it is built. Glitches are not counted, and the SRAM figures rest on typical-only views.

What was not checked
--------------------

The trunk demonstrations ran on a route of the clock nets alone, because no routed database of the whole design
existed then, and have not been repeated on run M's. A scan chain with two flops of the same reset kind
exchanged cannot be seen by shifting.
