Second full pass
================

``make signoff`` was run on 8 threads at commit ``f3fda87`` in a build whose stamps matched through placement, so it
started at the clock tree on the placed database of ``runs/delay_mapping.rst``. This pass has the committed tree, the
tree's net names apart from its cell names, the testbench's reset monitor that judges ``reg_ack`` only after the reset
has acted, two detailed-route iterations and an ECO that leaves a route with more than 5,000 router violations alone.
It ran to the GDS, the hand-off views, one whole ``signoff run`` and every own check. The floorplan is the committed
one, which still overflows (``runs/floorplan_study.rst``).

Flow
----

=====================  ========  =============================================================================
Stage                  Time      Result
=====================  ========  =============================================================================
clock tree             506 s     2,405 tree cells, 250 hold buffers; after repair slow setup -0.039 ns, hold
                                 +0.186 ns (slow) and +0.048 ns (fast); core_clk latency 2.830 to 3.374 ns at
                                 slow (skew 0.543 ns) and 1.054 to 1.326 ns at fast; clock-pin slew 0.202 ns
global route           566 s     overflow 35,534; slow setup -3.561 ns before repair and -1.462 ns (TNS -77.6 ns)
                                 after; hold +0.182 ns slow, +0.047 ns fast; 7,919 decap cells; 87,327 cells
detailed route         4,305 s   339,615 violations after the first iteration, 306,182 after the second; 997
                                 nets over the antenna ratio
ECO                    93 s      skipped: 306,182 router violations exceed 5,000 (before it: slow setup -2.755 ns,
                                 fast hold -0.051 ns on the extracted route)
fill and GDS           59 s      153,711 cells and 673,161 vias in the GDS as in the DEF, 328 port labels, 132 MB
hand-off               210 s     LEF, netlists, SPEF and Liberty at each corner (one session a corner), SDC by mode
=====================  ========  =============================================================================

The router's table at global route::

    met1            201199        124065           61.66%             7 /  1 / 9698
    met2            220868        150504           68.14%             1 / 10 / 9766
    met3            234095        147122           62.85%             7 /  1 / 9088
    met4            148318         81223           54.76%             2 /  7 / 5281
    met5             27661         14460           52.28%             2 /  1 / 1701

The layout picture is ``runs/11_final.png``.

Sign-off
--------

The whole run took about 35 minutes on 8 jobs. Its verdict::

    SIGNOFF FAIL avesta_engine (not signed off): 15 passed; failed: equiv, rtl, structure, power, ir, drc, lvs,
    parasitics; open: crossings, routing, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

After the pending rows were brought up to date, the register port's crossings listed and the supply fed at the met5
straps' ends, the whole run was made again on the same database (about 35 minutes, 8 jobs)::

    SIGNOFF OPEN avesta_engine (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, written by ``signoff run --record``. The table below is from the first run,
with the second run's results for crossings and ir. In the first run, equiv, rtl, structure, power, ir and
parasitics failed only on their pending rows, which named the first pass's
name clash: each passed every other item, and the rows were removed. The gate-level simulation passed all 24 runs
on the synthesized and the final netlist.

=============  =======  =========================================================================================
Check          Result   Figure
=============  =======  =========================================================================================
size            pass    56,219 synthesized cells
gatesim         pass    24 of 24 runs, three random starts and all ones on both netlists
equiv, rtl      pass    besides the stale rows; compared with ``scan_en`` and ``scan_mode`` at 0
power           pass    42.59 mW at typical over the workload, 32.05 mW of it in the SRAMs (estimate)
ir              pass    0.026% with the supply fed over the whole met5 straps; 0.101% (1.825 mV) in the second
                        run, with the feed at the straps' west and east ends as the plan says
crossings       pass    in the second run; in the first, 85 crossings in func and 6,178 in shift had no entry
slack           fail    setup -3.464 ns func (737 of 17,073 endpoints) and -4.555 ns shift at slow; setup
                        +3.693 ns typical and +4.380 ns fast; hold +0.114, +0.057 and +0.014 ns at slow,
                        typical and fast
clocks          fail    clock-pin slew 230.6 ps at typical on 274 of 7,532 pins; port-register skew 0.598 ns
                        at slow (limit 0.5); skew over all pins 1.056 ns, mean latency 3.206 ns
electrical      fail    2,570 pins over the 1.0 ns slew limit at slow, worst 2.898 ns; 9 over capacitance
antenna         fail    997 nets, worst ratio 8,552 against 3,115 on met5 (``u_sine_table.address[0]``)
routing         fail    21 of 24 rule groups, 36,578 router markers in the check's own count
drc             fail    43,659 violations; the largest groups are m1.2 (12,906) and m2.2 (12,137) spacing
lvs             fail    1,666 shorts; 2,670 and 5,724 wires touching the inner metal of the 2 KB and 1 KB SRAMs
                        at their edges
others          pass    lock, design, bench, coverage, mutants, placement, macros, grid, corners, constrained,
                        exceptions, sdc, goals
=============  =======  =========================================================================================

The worst setup path at slow starts at ``u_step_ctrl.ms_slot[5]``, whose clock arrives at 3.657 ns through six
levels of the free branch, and ends at a MAC lane's digit register, whose clock arrives at 3.210 ns. Its data path
has 24 cells after the flop, seven of them buffers that repair added (``rebuffer``, ``wire``, ``fanout`` and
``load_slew``). The worst shift path
runs from ``scan_en`` to a host synchronizer's scan enable.

Own checks
----------

=====================  =======  ==================================================================================
Check                  Result   Figure
=====================  =======  ==================================================================================
four-state reset       pass
floorplan and scan     pass     eight chains, every macro as planned
utilization            pass     46.05%
gated share            pass     97.8% (7,363 of 7,532 flops)
clock tree             fail     core_clk skew 1.075 ns and insertion 4.032 ns at slow on the routed parasitics
                                (host_clk 0.391 and 1.845 ns); typical and fast were not run, because the target
                                stops at the first corner that fails
trunks                 fail     453 of 462 trunk nets have shapes off met3 and met4 or narrower than the rule
scan shift             pass     every chain of the final netlist shifts bit for bit
idle power             pass     standard cells 3.948 mW idle against 45.279 mW at full load, 8.7% (SRAMs 0.090
                                against 11.699 mW, estimate)
=====================  =======  ==================================================================================

What failed or was not checked
------------------------------

The routed layout is not clean, so its slack, clock, DRC and LVS figures describe an unfinished route. The clock
figures after routing are worse than at the tree stage; the routed clock wires were not examined, so the cause is not
established. Antenna repair and
the ECO did not run. The clock tree check's typical and fast corners were not run in this pass.
