Floorplan study
===============

The first full pass overflowed by 34,676 at global route and left 292,498 violations after two detailed-route
iterations (``runs/first_full_pass.rst``). This study looked for the cause in the router's congestion report and tried
floorplan changes against it, each judged at the congestion stage (``make congestion``: the placed and repaired
database routed globally with the adjustments of 0.45, 0.35 and 0.1 and five passes) and, for the promising ones, at
global route after the clock tree. Only a 40 um halo beat the committed floorplan; it has not had a full pass yet, so
the committed floorplan stays for now. Every run but the area mapping started from the same
synthesized netlist in its own build folder at 5 threads (3 for the halo and area-mapping runs). The committed flow at 5 threads gave exactly the figures of
its 8-thread run (20,959 at the congestion stage, -0.065 ns placed), so the thread count does not move these figures.

Where the first pass overflowed
-------------------------------

Binning ``8_grt.congestion.rpt`` by 100 um showed two hot areas: the west end of the band, over and around the sine
table (up to 809 a bin), and the band center (up to 1,953 a bin). Splitting the congestion stage's overflow by
gcell gave 12,155 over macros and 8,804 elsewhere; over the sine table alone 2,721 was upright, where no layer runs
upright (its LEF blocks met1 to met4 over 96% of its area, and met5 runs east to west).

The nets in the overflowing gcells over the sine table were traced to their pins. Most were buffered nets from
repair. A typical one::

    net14762 u_map_inductance_even.address[6]$_DFF_P_/D (232,517) wire14770/X (287,976)

The address registers of the two south-west and north-west map macros sit beside their port-0 pins, which the plan's
orientations (R0 north, MX south) put on the west edges of the west macros, in the corner pockets. The address logic
that feeds both the even and the odd macro of a map therefore settles at the west end, and its nets to the other
macros cross the sine table or the map macro beside it.

Variants
--------

Each variant changed one or two things against the committed floorplan:

* orientation: the north-west map macro in MY and the south-west one in R180, so that the port-0 address and
  control pins of both macros of a map face the channel between them;
* side channel: the side macros 60 um off their core edges (``SIDE_CHANNEL_UM``), so that routes between the north
  and south ends can pass them on met2 and met4;
* pocket margin: the soft blockages of ``runs/pocket_blockages.rst`` beyond 40 um (committed), 150 um or 5,000 um
  (none) from the last live pin;
* routability-driven global placement.

The overflow is the router's total over met1 to met5; the placement density is the one that the placer set
(GPL-0302 raises it when the blockages leave too little free area).

==========================================  ========  ===========  ==================  =========  ============
Variant                                     density   congestion   of it over macros   placed     after tree,
                                                      stage                            WNS (ns)   global route
==========================================  ========  ===========  ==================  =========  ============
committed                                   0.70      20,959       12,155              -0.065     35,534
routability-driven                          0.70      28,654       16,141              -0.258
side channel                                0.72      31,737       15,612              -0.004
side channel, routability-driven            0.72      87,203       29,118              -2.421
side channel, no pocket blockages           0.60      33,587       19,563              +0.003
orientation                                 0.78      20,422       8,111               -0.008     79,515
orientation, no pocket blockages            0.60      34,944       21,582              -0.185
orientation, pocket margin 150 um           0.65      25,604       17,523              -0.015
orientation, routability-driven             0.78      32,735       14,447              -0.329
orientation, corner pockets open            0.60      33,842       22,401              -0.216
halo 40 um                                  0.69      8,973        3,761               -0.073     19,413
halo 40 um, orientation                     0.77      8,935        1,467               -0.252     32,210
area mapping (ABC's own script)             0.69      20,296       11,846              -1.124
orientation, side channel, no blockages     0.60      35,978       20,005              -0.142     48,961
orientation, side channel, margin 150 um    0.66      29,702       15,974              -0.120     46,006
==========================================  ========  ===========  ==================  =========  ============

The last column is the global-route stage of the flow (8 passes, clock tree built). The committed row's figure is
the second full pass (``runs/second_full_pass.rst``); the first pass gave 34,676 on the same placement with the
intermediate tree.

What the figures say
--------------------

* A halo of 40 um in place of 20 is the one change that helped. The die grows to 1955.0 x 1564.0 um at the same
  starting utilization (45.85%), since the halos are not free area, and the band gains routing room beside every
  macro face. The congestion stage fell from 20,959 to 8,973 and global route after the tree from 35,534 to 19,413.
  Setup after global-route repair was -1.459 ns (TNS -149.0 ns) and fast hold -0.009 ns. The tree's insertion delay
  at slow rose to 3.794 ns, over the 3.5 ns target, because the 60 um channel between the south macros is now all
  halo and the root's cells sit farther from their loads. Its detailed route (3 threads, stopped at the landing)
  left 238,365 violations after the first iteration, against 339,615 for the committed floorplan, so the route is
  still far from clean.
* Fewer cells do not lower the congestion: the area mapping (44,950 cells against 56,225) gave 20,296 at the
  congestion stage, with placed setup at -1.124 ns.

* The new orientation removed the crossings that it was meant to remove: over-macro overflow fell from 12,155 to
  8,111 and the west end went quiet. But the pocket blockages then cover the whole of the west corner pockets, which
  hold no live pin any more, and the placer packed the band at 0.78. Inserting the clock tree into that band moved
  cells 285,618 um in all and 152 um at most, and lengthened the wire by 12% (the committed floorplan: 88,446 um and
  2%). Setup after the tree fell to -3.251 ns, and global route after the tree overflowed by 79,515.
* Every variant that opens pockets or strips lowers the density but brings the crossings back: cells beside a side
  macro or in a corner pocket talk to cells on its far side, and the router then crosses the macro. With only the
  four corner pockets opened (the side-macro strips still blocked), the overflow over macros rose to 22,401, most of
  it over the conductance sets and the east map macros. The side channel
  did not stop that; the router still crossed the conductance sets upright.
* Routability-driven placement raised the overflow in each floorplan it was tried on. The placer's own estimate
  counts the macro area as overflowed (59% of its tiles), and its inflation then pushed cells into the pockets.
* Confining clock nets to met3 and met4 is not a cause. Routing the same tree databases with clock nets allowed on
  met1 to met5 gave 33,246 against 32,713 on the committed floorplan and 61,700 against 61,910 with the new
  orientation (five passes).

The congestion is therefore not a placement setting. At 46% starting utilization the band and its pockets must carry
the wiring of the whole design around macros that take 61% of the core, and the central hot spot lies under the MAC
engine, whose operand selection gathers 39 sources of 24 bits. Either the wire demand falls (the operand selection,
the net count after repair) or the routing area around the macros grows; both are open.

Rebuilding the variants
-----------------------

The variants are settings of the committed flow, off by default: ``make congestion`` with ``MAP_ORIENTATION=channel``
(orientation), ``SIDE_CHANNEL_UM=60`` (side channel), ``HALO_UM=40``, ``ABC_SCRIPT=`` (area mapping), ``POCKET_MARGIN_UM=150`` or ``5000`` (margin or no
blockages), ``POCKET_CORNERS=open`` and ``PLACE_ROUTABILITY_DRIVEN=1``, and ``make global-route`` with the same
settings for the last column. With the defaults the floorplan stage writes the same macro placement as before they
were added.

What was not tried
------------------

Halos other than 20 and 40 um (one of 60 um with 120 um channels stopped at pin placement, PPL-0076, not
analysed), fences for the host bridge and ``gate_avg`` in the corner pockets, and a change of the MAC engine's
operand selection. The table's congestion figures come from five
router passes and are estimates of the stage's result.
