Two root buffers
================

The own clock tree check failed insertion on run K. At the tree stage, on placement parasitics, the latest sink at
the slow corner was 3.574 ns against the 3.5 ns target. On run K's detailed route, extracted with the kit's max-RC
rules, it read 2.947 to 4.166 ns with 1.219 ns of skew. The trial below changes the tree's top and was judged at the
tree stage only.

Where the delay goes
--------------------

The delay of each level on the latest path of each branch was read on run K's ``9_route.odb`` at the slow corner,
with max-RC extraction. Each figure is a cell's delay plus the delay of the wire that it drives.

================  =====  =====  ===============  ======  =====  ==============  =====
Branch            port   root   gate or stage    branch  area   leaf or copy    total
================  =====  =====  ===============  ======  =====  ==============  =====
plan budget       0.07   0.50   0.60             0.65    0.55   0.60            2.97
free              0.070  0.911  0.718            0.610   0.982  0.875           4.166
memory            0.070  0.909  0.774            0.800   0.667  0.506           3.726
MAC               0.070  0.856  0.758            0.614   0.614  0.721           3.633
switch            0.070  0.880  0.863            0.696   0.602  0.517           3.628
lookup            0.070  0.824  0.741            0.573   0.577  0.748           3.534
gate averager     0.070  0.827  0.702            0.516   0.520  0.735           3.371
================  =====  =====  ===============  ======  =====  ==============  =====

The root level is 0.33 to 0.41 ns over its budget on every branch. One ``clkbuf_16`` drives the whole trunk and all
41 unit-gate and stage-buffer copies (0.494 pF, 0.354 pF of it wire), so its output edge is 0.75 ns at slow, and that
edge also slows every copy below it. Two routing faults set the routed worst case. ``clock_free_area_10_net`` was
routed 1,480 um long against a 563 um spanning tree, which made its 21 sinks 0.70 ns late, and
``clock_memory_branch_15_net`` carries 900 um of met1. Without the detoured net the routed insertion is 3.726 ns.
Paths through trimmed cells grew by up to 0.18 ns from placement to routing, and paths of untrimmed cells by at most
0.04 ns.

Change
------

The copies below the root are shared out from west to east between two ``clkbuf_16`` root buffers beside the pin,
each with a trunk of its own (``CTS_ROOT_COUNT``). Trimming now fills each branch up to 0.1 ns below the latest sink
instead of up to it (``CTS_TRIM_MARGIN_NS``), which leaves room for the larger growth of trimmed paths. The flow
takes this change after run L, whose tree was built before it.

Both columns below come from a tree-stage run at 2 threads on the same placed database (run K's flow at 4 threads
to placement), judged by ``scripts/check_clock_tree.tcl`` on placement parasitics:

===================================  ==============================  ==============================
Figure (core_clk)                    One root                        Two roots, 0.1 ns trim margin
===================================  ==============================  ==============================
latency at slow                      3.000 to 3.574 ns (miss)        2.876 to 3.398 ns
skew at slow                         0.574 ns                        0.521 ns
insertion, skew at typical           1.959 ns, 0.363 ns              1.812 ns, 0.291 ns
insertion, skew at fast              1.346 ns, 0.263 ns              1.251 ns, 0.215 ns
root output slew at slow             0.796 ns                        0.598 and 0.582 ns
worst clock-pin slew at typical      0.138 ns                        0.136 ns
setup, hold at slow after repair     -0.167 ns, +0.169 ns            -0.119 ns, +0.169 ns
hold buffers, stage time             187, 603 s                      194, 551 s
===================================  ==============================  ==============================

The one-root column repeats run K's tree-stage figures exactly. Three root buffers gained nothing (3.401 ns), since the
port's input buffer then drives three loads and each root still carries a whole trunk. A ``clkbuf_8`` stage buffer
gave 3.382 ns but 0.622 ns of skew, because the memory branch came out too early to trim up.

What was not checked
--------------------

The new tree has not been routed, extracted or signed off. From the growth seen on run K, its routed insertion would
be about 3.44 to 3.48 ns with about 0.6 ns of skew, which is an estimate and holds only if the detour and the met1
wiring of trunk nets are fixed as well. Keeping trim swaps off cells that drive long nets was not tried.
