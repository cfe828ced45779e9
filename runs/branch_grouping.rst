Branch grouping
===============

The branch buffers of the ``core_clk`` tree stand beside their driver in the middle of the band, and the tree builder
groups a driver's area buffers so that one branch buffer's wire, a spanning tree from that point over its loads,
stays within ``CTS_BRANCH_WIRE_UM``. At 900 um every area buffer further than that from the middle of the band got a
branch buffer of its own. ``scripts/study_branch_groups.tcl`` read run M's tree-stage database and grouped each
branch's area buffers again with the builder's own procedures:

======================  ========================  ====================  =======================================
Branch wire limit       Branch buffers            Longest branch wire   Per branch (areas / branch buffers)
======================  ========================  ====================  =======================================
as built (900 um)       168, 108 with one load    1,613 um              -
900 um                  166                       1,613 um              switch 119/69, mac 65/28, memory 53/37,
                                                                        lookup 36/14, free 20/15
1,500 um                83                        1,613 um              switch 119/32, mac 65/16, memory 53/16,
                                                                        lookup 36/8, free 20/8
2,000 um                76                        1,926 um              switch 119/32, mac 65/16, memory 53/13,
                                                                        lookup 36/8, free 20/4
2,500 um                76                        1,926 um              as at 2,000 um
======================  ========================  ====================  =======================================

Each branch net carries the trunk rule, so at 900 um 166 double-width, double-spaced nets of 700 to 1,650 um left
a strip of about 500 by 60 um in the middle of the band. Run M's global-route congestion map has its hot spot just
north of that strip (x 1,100 to 1,450 um, y 950 to 1,380 um), and the ECO reroutes detoured nets around it.

From 2,000 um on, the fanout of six alone sets the groups: 76 branch nets, 2.2 times fewer, with the longest wire
0.3 mm longer. The unit gate copies that drive the branch buffers fall from about 28 to about 13 in the same ratio,
which halves the load on the two root trunks. ``CTS_BRANCH_WIRE_UM`` is 2,000 um from run N on.

Where run M's slew misses sat
-----------------------------

``scripts/study_detours.tcl`` read run M's final database and sign-off's slow max-slew report. The 210 standard-cell
pins over 1.0 ns lie on 18 nets. Sixteen of them have the middle of their pins inside x 980 to 1,550 um and y 900 to
1,400 um, around the branch drivers, and 12 are routed more than twice their pins' half-perimeter:

====================================================  ====  ==============  ==========  =====
Net                                                   Pins  Half-perimeter  Wire        Ratio
====================================================  ====  ==============  ==========  =====
``cset_e_a[4]``                                       4     213 um          1,738 um    8.16
``u_mac_engine.lanes[0].u_lane.shift_select[2]``      2     153 um          1,110 um    7.25
``net24129``                                          2     237 um          1,542 um    6.52
``_25367_``                                           2     120 um          644 um      5.35
``running``                                           7     283 um          1,284 um    4.54
====================================================  ====  ==============  ==========  =====

The two nets without a detour are a 20-pin net of 934 um and a 4-pin net of 82 um.
