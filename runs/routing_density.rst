Placement density and detailed routing
======================================

Run G of ``two_row_floorplan.rst`` reached global route with no overflow, but its detailed route did not converge.
This record compares it with the same flow at a lower placement density, and follows the lower density to the
routed database.

Runs
----

=====  ===========================================  ==================================================================
Run    Change                                       Result
=====  ===========================================  ==================================================================
H      run G's global route, detailed route with    violations after each iteration: 76,344, 47,304, 46,466, 21,207,
       no iteration cap (8 threads)                 14,474, 11,248, 9,887, 8,788, 7,714; each iteration fell by only
                                                    11 to 12% from the sixth on, and the tenth ran for over 25
                                                    minutes, so the run was stopped
I      PLACE_DENSITY 0.30, otherwise run G's        placed setup -0.815 ns before the tree, -0.167 ns after the
       settings (a trial at 6 threads, in a build   tree's repair; tree insertion 3.574 ns and skew 0.574 ns at slow
       folder of its own)                           (placement parasitics); global route overflow 0, setup -1.534 ns
                                                    (TNS -31.1 ns) and hold +0.054 ns at global route
I      detailed route of run I (6 threads)          violations after each iteration: 66,136, 32,321, 30,528, 5,977,
                                                    1,499, 651, 352, 200, 90, 71, 2, 1, 1, 0; clean in 54 minutes;
                                                    4.22 m of wire against 3.59 m in run H
=====  ===========================================  ==================================================================

At density 0.45 the cells took half of the band and left its west and south-west parts empty. The congestion
map of run G (``8_grt_congestion.png``) has a hot region above the middle of the cluster, over the MAC engine, and
small ones over the gate averager, where the global router detours short nets through met3 and met4 (``two_row_
floorplan.rst``, Setup at global route). At 0.30 the cluster covers about 40% more of the band, and the map keeps a
smaller, cooler region over the MAC engine. The router's first iteration left 13% fewer violations, but its third
optimization iteration left 5,977 against 21,207, and from there it converged.

Global route trials on run I's tree
-----------------------------------

The router keeps the adjustments of run G (met1 0.30, met2 0.20, met3 and met4 0, met5 0.1). Two trials with more
held back on the lower layers, on run I's tree with the trunk rule, overflowed:

=========================================  ==========  ==================================
Adjustments, met1 to met5                  Overflow    Trunk nets with the rule relaxed
=========================================  ==========  ==================================
0.45, 0.35, 0.1, 0.1, 0.1                  25          100
0.40, 0.30, 0.1, 0.1, 0.1                  15          84
0.60, 0.45, 0.2, 0.15, 0.1                 378         205
0.30, 0.20, 0, 0, 0.1 (the flow's)         0           60
=========================================  ==========  ==================================

Trunk rule on the routed database
---------------------------------

``scripts/check_trunks.tcl`` on run I's routed database fails: 498 of 515 trunk nets have shapes off met3 and met4
away from their pins. On the global route guides of the same run it finds 135. Wires off met3 and met4 on the trunk
nets, binned by their distance from the nearest pin of the net:

=======  ======  ========  =========  ==========  =======
Layer    <2 um   2-5 um    5-10 um    10-50 um    >50 um
=======  ======  ========  =========  ==========  =======
met1     2,811   945       489        396         295
met2     1,830   1,547     813        773         492
met5     0       0         0          99          10
=======  ======  ========  =========  ==========  =======

So the detailed router leaves the clock layers well beyond pin access, and the global router's guides already do
so on some nets. The rule's width is kept where the trunk runs on met3 and met4.

Notes
-----

Run I was a trial at 6 threads while run H held 8, so its placement is not the one that the pinned thread count
gives. One look at its placement picture was made through ``make image`` without the trial's thread count, which
rebuilt that build folder's floorplan to global placement at 8 threads; run I's tree and routes come from its own
6-thread placement, which repair had already read.
