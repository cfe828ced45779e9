Held trunk route
================

The clock trunk nets of ``avesta_engine`` (the 402 nets that carry the ``clock_trunk`` rule, from the root to the
last buffer before the flops) must run on met3 and met4 at double width and double spacing. The flow's detailed
route breaks that rule, because the router has one layer range for every net, follows guides only as a cost, and
from its fourth iteration routes again every net at a violation, trunks included (Trunk layers on the routed
database, Trunks-first trial). This record tries the order that the Next steps of that record propose: route the
trunks alone on met3 and met4, hold their wires out of the router's reach while every other net is routed, and then
turn them back into ordinary routed nets. Held in a database read with ``read_db``, the first two steps work, but the
router stops with signal 11 after the second route has converged. Held in a session read from DEF (Held route read
from DEF, below), the route writes back, and the block is routed with every trunk on met3 and met4.

Every figure comes from a copy of the current flow's ``8_grt.odb`` (global routed, antenna repaired), in scratch
sessions of 4 threads, one at a time. The flow itself was not changed.

Order of the route
------------------

Two scripts carry the trial, each on a database named by ``STUDY_INPUT`` and ``STUDY_OUTPUT``, with the hold and
release steps in ``scripts/study_trunk_procs.tcl``:

#. ``scripts/study_trunk_route.tcl`` saves the guides of every other net to a file and marks those nets special,
   pads the trunk cells where trunk pins crowd and legalizes them, routes the trunks globally and in detail with
   the signal range cut to met3 and met4 (``-via_access_layer met2``), and writes ``trunks.odb``.
#. ``scripts/study_trunk_hold.tcl`` gives the other nets their guides back, turns each trunk into special wiring
   with exactly its own shapes, routes every other net with the normal range (met1 to met5, clock met3 and met4),
   turns the trunks back into routed nets with their own wires, and writes ``held.odb``.

``scripts/check_trunks.tcl`` judges each result unchanged.

Trunk route
-----------

With the signal range at met3 and met4, a pin below met3 is reached only by a stack of vias through met1 and met2,
with no wire on those layers. The first trunk route, with no padding, fell from 3,042 violations to 538 in ten
iterations (546 and 538 in the last two), and was stopped. 536 of them lay in six 50 um tiles at x 1200 to 1400 um
and y 900 to 1000 um, on ``clock_root_1_net`` (143), ``clk_switch`` and the ``u_gate_clk_switch.u_cell_part*_clock``
nets::

    violation type: Short
        srcs: net:u_gate_clk_switch.u_cell_part2_clock net:clock_root_1_net
        bbox = (1243.0800, 955.9500) - (1243.6800, 956.5500) on Layer met3

There the eight unit gates of the switch solver stand in one column and their 32 branch buffers abut them in the
rows above and below. The ``CLK`` pin of ``u_gate_clk_switch.u_cell_part2`` (root net), its ``GCLK`` pin and the
``A`` pin of ``clock_switch_branch_11`` lie within 3 um of each other in adjacent rows. Each needs its own via stack
to met3, and three wires of 0.6 um at 0.6 um spacing cannot leave that spot on met3 and met4.

The cells with a trunk pin in a crowded 50 um tile were therefore padded by 4 sites on each side and legalized, and
the nets of the moved cells were routed globally again (``global_route -start_incremental`` around
``detailed_placement``). A threshold of 20 trunk pins a tile padded 142 cells and left 97 violations after 13
iterations, half of them (48) in the tile at x 1350 um and y 900 um, which held 15 trunk pins and was not padded;
that run was stopped. A threshold of 15 padded 235 cells and moved 372 cells by at most 20.5 um. Its violations by
iteration were 2,722, 1,082, 852, 526, 367, then 89 after the 13th, 78 after the 22nd and 10 after the 31st (the
iteration limit). Eight of the last ten lie in the root cluster between trunk nets, one at (1311, 1475) um, and one
is a met3 short of ``clock_switch_branch_25_net`` to a ``VPWR`` via pad::

    violation type: Short
        srcs: net:VPWR net:clock_switch_branch_25_net
        bbox = (1366.3300, 938.2350) - (1367.9100, 938.3600) on Layer met3

The session took 1,392 s, 1,366 s of it in the detailed router. The trunks have 84.7 mm of wire on met3 and 60.3 mm on
met4 and none on any other layer,
and the trunk check passes on ``trunks.odb``::

    check_trunks: PASS 402 trunk nets, 0 misses (met3 and met4 at double width and spacing, pin access within 2.0 um)

Holding the trunks
------------------

The router reads the wire of a special net as fixed shapes and never rips it up. Each trunk is held so: its shapes
are copied into a special wire (``dbSWire``, shape type ``COREWIRE``, since the router widens a shape of type
``NONE`` by half its width at both ends), its own ``dbWire`` is detached and kept, and the net is marked special.
Its guides are kept aside too, because the router stopped on the first special net with guides::

    [ERROR DRT-0218] Guide is not connected to design for net clock_host_area_1_net

Afterwards the special wires are destroyed and each kept wire is attached to its net again, so the shapes are the
same objects as before. Both steps compare every net's shapes, and no net differed. The hold is made on the
database in the session, with no DEF round trip, and the router did not crash on it. Marking the wires ``FIXED``
was not tried.

The other nets then routed to no violation in 15 iterations, much as run I did in Placement density and detailed
routing (54,269, 29,893, 28,255, 4,867, 1,421, 723, 330, 174, 147, 59, 26, 3, 1, 1, 0). From the seventh iteration
on, every violation lay between ordinary nets on met1 and met2, most of them in the tile at x 1200 um and y 950 um
beside the padded cluster, and none involved a trunk. The session took 37 min 31 s in the router and then stopped
while writing the route back, so it left no database::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:12:48, elapsed time = 00:37:31, memory = 5108.86 (MB), peak = 5259.88 (MB)

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

``trunks.odb`` holds the pin access that the trunk route stored for the range met3 to met4, while in ``8_grt.odb``
no instance points to stored access (index -1), and the trunk route wrote back without fault. The session was
therefore run again with every instance set to -1 and every pin's stored access lists cleared (3,992) before the
route, and nothing else changed. It took the same 15 iterations to 0 violations (44 min 34 s in the router) and
stopped with the same signal 11 at the same place. The stored pin access is therefore not the cause. A third session
took the trunk rule off the
held nets and stopped the route after its first iteration (``-droute_end_iter 0``, 54,269 violations). It stopped
with the same signal 11 after about 12 minutes, so the rule is not the cause either, and the fault can be met again
in that time. The trunk route, which also had 65,510 special nets but none with special wiring, wrote back without
fault, so special wiring on nets with instance pins is the likely trigger. The write-back of a route around special
nets held in the
database is the open fault, and the rest of the order could not be judged on a routed block.

Releasing the trunks was checked without a route, on ``trunks.odb`` with the other nets' guides restored: all 402
nets came back with shapes equal to those before the hold, and the trunk check passes on that database.

Held route read from DEF
------------------------

The route around the held trunks was run again with the block read from DEF, in three steps of
``scripts/study_trunk_hold_def.tcl`` and a splice by ``scripts/study_trunk_splice.py``:

#. ``export``: from ``trunks.odb``, give the other nets back to the router, write the block with the trunks as
   ordinary routed nets (``trunks.def``), hold the trunks as special wiring as above and write ``held.def``.
#. ``route``: in a new session, read the physical views and ``held.def``, give the other nets their guides from
   the saved file, route them with the normal range (met1 to met5, clock met3 and met4) and write ``routed.def``.
#. The splice takes ``routed.def``, removes each trunk's special wiring and puts in its place the routed entry
   from ``trunks.def``, and fails if a trunk is missing from either file or a section's count is wrong (seen to
   fail on a short DEF with a wrong count and on one without the trunk's entry).
#. ``import``: read the spliced DEF and write ``held_def.odb``, counting the signal nets of two or more pins without
   wire.

The trunk route was repeated for this on run R's ``8_grt.odb`` (the copy in run U's folder), at 4 threads
beside a flow run. It padded the same 235 cells, moved 372 by at most 20.54 um, and ended with the same 10 violations
after 31 iterations, in 2,004 s. The route of the other nets, at 6 threads, went 48,229, 24,083, 21,865, 4,131,
1,127, 586, 385, 306, 251, 132, 24, 14 and 0 violations in 13 iterations (41 min 55 s, 5.4 GB), and wrote its
result back without fault.

``held_def.odb`` has no signal net without wire. ``scripts/check_trunks.tcl`` first failed on it with 408 trunk
nets and 18 misses: the four SRAM clock pins read as signal pins from their LEF, while the flow's databases hold them
as clock pins, so the check took the four memory clock nets, which drive only SRAMs, for trunks. With those pins set
to clock pins in the import step, as the flow's databases have them, the check passes::

    check_trunks: PASS 402 trunk nets, 0 misses (met3 and met4 at double width and spacing, pin access within 2.0 um)

514 nets are over the antenna ratio, 59 of them trunks, against 247 on the flow's own detailed route of the same
global route (``9_route.odb``, 0 router violations, 27 min 22 s at 8 threads). The antenna diodes in ``8_grt.odb``
were placed for the global route before the trunks were routed again.

``scripts/study_routed_timing.tcl`` extracted both routed databases with the kit's max-RC rules and timed them at the
aged slow corner in the functional mode, with no ECO on either (3 threads each, side by side):

=========================================  ==========  ==========  ========  ======================  ===========
Database                                   Setup (ns)  TNS (ns)    Hold      core_clk arrival (ns)   Spread (ns)
=========================================  ==========  ==========  ========  ======================  ===========
flow's route, run R's ``9_route.odb``      -1.120      -19.424     +0.156    2.764 to 3.453          0.689
held trunks read from DEF                  -0.872      -15.198     +0.090    2.724 to 3.605          0.881
=========================================  ==========  ==========  ========  ======================  ===========

The held route is 0.25 ns better on setup, but the core clock's spread grows by 0.19 ns and its latest arrival by
0.15 ns, which the clock tree check at slow already misses (0.6 and 3.5 ns). Which of the padding's 372 moved cells
and the trunks' own routes cause that was not separated.

This route is not in the flow. To use it, the flow would also need:

* antenna repair of the trunks inside the trunk session, since the other nets' route cannot join a diode to a held
  trunk, and antenna repair of the other nets with the trunks held;
* the trunk route's last 10 violations resolved;
* the hold in every later route: the ECO passes route every signal net again on its guides, and the closing rounds
  route the trunks again from their guides, which is where the flow's trunks leave met3 and met4;
* timing, skew and insertion measured after the padding, which moved 372 cells after the tree was built.

Results
-------

=============================================  ==========================  ====================  ==================
Route (database)                               Trunk check                 Router violations     Time
=============================================  ==========================  ====================  ==================
flow's global route (``8_grt.odb``, guides)    FAIL, 62 of 402 nets have   not routed
                                               guides off met3 and met4
trunks alone, no padding (stopped)             no database                 538 after 10          stopped
                                                                           iterations
trunks alone, padding at 20 pins a tile        no database                 97 after 13           stopped
(stopped)                                                                  iterations
trunks alone, padding at 15 pins a tile        PASS, 402 nets, 0 misses    10 after 31           1,392 s
(``trunks.odb``)                                                           iterations
other nets around the held trunks              no database (signal 11      0 after 15            37 min 31 s
                                               while writing back)         iterations            in the router
the same, stored pin access dropped            no database (signal 11)     0 after 15            44 min 34 s
                                                                           iterations            in the router
held trunks without their rule, one iteration  no database (signal 11)     54,269 after 1        about 12 min
                                                                           iteration
hold and release with no route                 PASS, 402 nets, 0 misses,   not routed            14 s
(from ``trunks.odb``)                          0 nets changed
other nets around the held trunks, read from   PASS, 402 nets, 0 misses    0 after 13            41 min 55 s
DEF, spliced (``held_def.odb``, run R's                                    iterations (10 left   in the router
``8_grt.odb``)                                                             in the trunk route)
=============================================  ==========================  ====================  ==================

Failed and not checked
----------------------

* The routed database with held trunks (``held_def.odb``) was neither extracted nor timed, and no antenna repair
  with its incremental route was run on it. The release by reattaching the kept wires was not seen after a route;
  the DEF splice stands in its place.
* The trunk route still leaves 10 violations in ``trunks.odb``, one of them a short to ``VPWR``. The second route
  does not report them, since they lie between held shapes, so its 0 does not make the block clean.
* 59 trunk nets are over the antenna ratio after the trunk route, every one on the side-area ratio of a long met3
  wire that a via stack joins to the gate. The diodes that antenna repair put on the trunks in ``8_grt.odb`` were
  placed for other routes. A diode on a held trunk cannot be joined to it by the second route, so the trunks'
  antennas must be repaired in the trunk session. That was not tried.
* The router's spacing between the other nets and the held trunks (the rule's double spacing) was not measured.
* Padding moved 372 cells after the clock tree was built and timed, up to 20.5 um. Timing, skew and insertion delay
  were not measured.
* The flow's own detailed route of the same ``8_grt.odb`` is run R's ``9_route.odb`` (0 router violations, 247 nets
  over the antenna ratio); its trunk misses were not counted for this record. Trunk layers on the routed database
  gives the misses of earlier runs.
* Marking the trunk wires ``FIXED`` was not tried.

Reproducing
-----------

From the worktree, with ``S`` a scratch folder::

    export MIN_LAYER=met1 MAX_LAYER=met5 CLOCK_LAYERS=met3-met4 \
      GRT_ADJUSTMENTS="met1 0.30 met2 0.20 met3 0.0 met4 0.0 met5 0.1"
    STUDY_INPUT=build/flow/8_grt.odb STUDY_OUTPUT=$S/trunks.odb STUDY_GUIDES=$S/other_guides.txt \
      STUDY_REPORTS=$S/reports STUDY_ITERATIONS=30 STUDY_PAD_SITES=4 STUDY_PAD_PINS=15 \
      openroad -no_init -no_splash -exit -threads 4 scripts/study_trunk_route.tcl
    CHECK_DB=$S/trunks.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_trunks.tcl
    STUDY_INPUT=$S/trunks.odb STUDY_OUTPUT=$S/held.odb STUDY_GUIDES=$S/other_guides.txt STUDY_REPORTS=$S/reports \
      STUDY_ITERATIONS=24 openroad -no_init -no_splash -exit -threads 4 scripts/study_trunk_hold.tcl

``STUDY_ROUTE=0`` on the last command holds and releases the trunks without routing.

The route read from DEF takes, after the trunk route, with ``TECH_LEF``, ``CELL_LEF``, ``SRAM_MACROS`` and ``VIEWS``
set as ``flow/settings.mk`` sets them::

    STUDY_STEP=export STUDY_INPUT=$S/trunks.odb STUDY_TRUNK_DEF=$S/trunks.def STUDY_HELD_DEF=$S/held.def \
      STUDY_REPORTS=$S/reports openroad -no_init -no_splash -exit scripts/study_trunk_hold_def.tcl
    STUDY_STEP=route STUDY_THREADS=6 STUDY_HELD_DEF=$S/held.def STUDY_GUIDES=$S/other_guides.txt \
      STUDY_ROUTED_DEF=$S/routed.def STUDY_ITERATIONS=24 STUDY_REPORTS=$S/reports \
      openroad -no_init -no_splash -exit scripts/study_trunk_hold_def.tcl
    python3 scripts/study_trunk_splice.py $S/trunks.def $S/routed.def $S/spliced.def
    STUDY_STEP=import STUDY_SPLICED_DEF=$S/spliced.def STUDY_OUTPUT=$S/held_def.odb STUDY_REPORTS=$S/reports \
      openroad -no_init -no_splash -exit scripts/study_trunk_hold_def.tcl
    CHECK_DB=$S/held_def.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_trunks.tcl
    STUDY_INPUT=$S/held_def.odb STUDY_PREFIX=$S/held_def \
      openroad -no_init -no_splash -exit -threads 3 scripts/study_routed_timing.tcl
