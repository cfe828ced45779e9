Trunk layers on the routed database
===================================

``make check-trunks`` fails on run K: 582 misses, of which 542 are trunk nets with wire off met3 and met4 beyond pin
access and 40 are useful-skew leaf nets without the rule (fixed since in ``flow/eco.tcl``). This record finds where
the off-layer wire comes from. Every figure is from run K's databases, read in sessions of 1 or 2 threads.

Misses
------

On ``9_route.odb``, before the ECO, 498 of the 515 trunk nets miss, every one for off-layer wire. No segment is
narrower than the rule and no trunk net lacks it. Beyond 2 um from a pin there are 13.7 mm of met1, 22.5 mm of met2 and
1.6 mm of met5. A wider allowance would not pass the check: 458 nets still miss at 5 um, 417 at 7 um (about one
routing cell) and 380 at 10 um. The ECO's full reroute changed the wires of 438 of the 515 nets and raised the
off-layer length to 50.9 mm.

Causes
------

By off-layer length on ``9_route.odb``:

==============================================================  =======
Where the off-layer wire lies                                   Share
==============================================================  =======
off every guide on that layer (the detailed router left it)     43%
in the met1 and met2 guide of a pin's routing cell              40%
on met1, met2 or met5 guides away from the pins                 17%
==============================================================  =======

Of the same length, 43% are stubs from a pin to a single via onto met3 or met4, 47% are runs on met1, met2 or met5
between met3 and met4 pieces, and 10% join pins on met1 and met2 alone. 45 nets have no met3 or met4 wire at all.

All 515 trunk nets are clock nets to the global router, and none drives a register clock pin, so its clock layer
range was in force. Still, after the first ``global_route`` 23 nets have met1 or met2 guides far from their pins (880
um of met1 on ``clock_memory_branch_15_net``), 26 after timing repair and 135 after antenna repair. Of those 135, 101
carry met5 guides, which are antenna jumpers from met3 to met5. The 60 nets whose rule the router relaxed (GRT-0273)
all miss.

The detailed router has no layer range per net. It takes its range from ``set_routing_layers -signal`` for every net
(``detailed_route -bottom_routing_layer`` stops with DRT-0509 in this build) and follows guides only as a cost in its
first three iterations. Routing the trunks alone on the flow's guides still left 497 nets missing (32.0 mm), so the
other nets' congestion is not the main cause.

Trial
-----

With every other net marked special, the trunks routed globally again on their own and then in detail with the
signal range cut to met3 and met4 (``-via_access_layer met2``, 20 iterations, about 70 minutes), the check passed:
515 nets, 0 misses. The router left 2,872 violations, 99% of them in six 50 um tiles at x 1200 to 1400 um and y 900 to
1000 um. That is the cluster of 323 trunk pins on 146 nets around the clock root (190 ``clkbuf_16`` and 76
``sdlclkp`` cells).

Trunks-first trial
------------------

The two passes were then run in turn on run L's ``8_grt.odb`` in a scratch folder at 3 and 4 threads. The other
nets' guides had to be cleared for the first pass, because the detailed router reads the guides of special nets too
and stopped on a met5 guide (DRT-0155); the second pass read them back. Padding of 5 sites on the 257 clock gates
and buffers in 50 um tiles with at least 30 trunk pins, legalized (219 cells moved, at most 29.5 um) and routed
globally again, cut the nets whose rule the global router relaxed from 14 to 3.

==========================================  ===========  ===================================  ==============
Pass                                        Iterations   Violations                           Trunk check
==========================================  ===========  ===================================  ==============
trunks alone, with the root cluster padded  20 (39 min)  6,302 falling to 1,523               515 nets, 0
                                                                                              misses
the other nets around them (stopped)        5 (65 min)   88,518, 46,865, 40,336, 10,862,      477 misses
                                                         3,668
run L's route, for comparison               3 (31 min)   0                                    499 misses
==========================================  ===========  ===================================  ==============

The second pass changed the wire of 493 of the 515 trunk nets. From its fourth iteration on the router rips up every
net at a violation, the trunks included, and routes it again within the one layer range. Of its 3,668 violations,
2,996 involve no trunk net, so the other nets did not route clean either, and 294 nets were over the antenna ratio
(run L: 261). The trunks' wire went from 151.5 mm on met3 and 87.7 mm on met4 after the first pass to 45.1, 25.6,
94.5, 53.5 and 0.3 mm on met1 to met5 after the second (run L: 17.4, 23.1, 125.1, 65.7 and 1.7 mm).

So holding the trunks through the second pass needs their wire kept out of the router's reach, for example as special
wiring; marking it FIXED was not tried. This is the third attempt at the rule, after run K's rule at global route
and the trunks-only route above, and the rule is still not met.

Next steps
----------

The trunks routed alone on met3 and met4 must be held while the other nets route: converted to special wiring, as a
held net in a scratch session from the DEF, and spliced back afterwards. The ECO's reroute needs the same order.
Antenna repair with the rule kept on the trunks stopped with GRT-0183, and with ``-diode_only`` it gave 7,151 diodes
and a failed fence check, so it was not pursued. None of this has been run through a whole flow.
