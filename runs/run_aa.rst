Run AA, make signoff from an empty folder
=========================================

Run AA is ``make signoff`` from an empty build folder, started at ``39d4bc5`` on cores 0 to 7 at the pinned 8 threads,
on a machine of 15 cores at 2.0 GHz. It lays out the RTL of run Z. Its purpose is to show that the committed flow
builds and signs off the block without files that an earlier run left in its folder.

Why
---

A ``make signoff`` from an empty folder at ``9a1bf53`` stopped in the clock trim::

    Error: clock_trim.tcl, 169 couldn't open "build/flow/reports/10_eco_nets.drc.rpt": no such file or directory

In run Z the third and fourth closing rounds and the slow-net round found nothing open and kept their input block. For
such a round ``flow/eco_fix.sh`` copied no route report, and ``flow/eco_round.sh`` copied its input's only where one was
there, so in an empty folder no stage writes ``10_eco_fix_4.drc.rpt`` or ``10_eco_nets.drc.rpt``, and the clock trim,
which routes, opens the second. Run Z was made in a copy of run Y's folder, where run Y's routed third and fourth rounds
had left those reports; its slow-net round copied run Y's fourth-round report, and its clock trim read that. Run Z's
record has the clock trim routing only the net that it changed, so the stale report named no net.

Since ``39d4bc5``:

* each closing round, the slow-net round, the clock trim and the ECO passes delete their own route report first;
* a round that keeps its input block copies its input's route report, and fails, naming the file, where it is missing;
* a route that leaves no report fails, and ``changes_since`` names a missing report before it opens it.

The router writes its report with no violation in it as an empty file: run AA's detailed route, with 0 router
violations, wrote a ``9_route.drc.rpt`` of 0 bytes, and so did the detailed route of the example design of the
installed OpenROAD flow scripts, run as a probe on cores 8 to 11.

``tests/flow/kept_report.sh`` (``make check-kept-report``, in ``make ci``) runs both round scripts with a stand-in
edit session that finds nothing open, in a scratch folder. At ``9a1bf53`` it fails with 5 failures (both scripts pass
with the input's report missing and leave a stale report of their own; ``eco_fix.sh`` also copies no report); at
``5a5563e`` it passes.

The router's DRT-1231 error (a pin without an access point) ends a route attempt of a closing round on purpose: the
round lists the pin and starts a new attempt in a new session, with the wires of that pin's net and of the nets within
2 um of it removed too (``flow/eco_fix_route.tcl``). Since ``5a5563e`` the log says so after the error line.

Files
-----

``5a5563e`` changed ``flow/eco_fix.sh``, ``flow/eco_round.sh`` and ``flow/eco_fix_route.tcl``, which only the closing
rounds, the slow-net round and the clock trim hash and read. Those files were committed before the run reached any of
those stages, and a stage reads its files when it starts, so every stage of run AA runs the flow of ``5a5563e``.

Stages
------

Times are this machine's; run Y's times (``runs/run_y.rst``) were taken on another machine.

========================  =======  =======  =========================================================================
Stage                     Run AA   Run Y    Result, equal to run Y's where run Y's record gives it
========================  =======  =======  =========================================================================
synthesis                 179 s    98 s     64,394 cells
floorplan, power grid     51 s     30 s     die 2407.18 x 1925.76 um; 70 met5 straps a supply, fed at their ends
and scan
global placement          2,001 s  1,300 s  utilization 45.99% of the core
timing repair             1,728 s  1,247 s  setup at slow -0.132 ns, TNS -0.745 ns
clock tree                1,320 s  836 s    setup at slow +0.063 ns after repair, hold +0.050 ns at fast; core_clk at
                                            slow 2.743 to 3.402 ns (skew 0.659 ns), at fast 1.037 to 1.336 ns
global route              1,528 s  1,170 s  2,376 antenna diodes
detailed route            3,396 s  2,186 s  0 router violations, 316 nets over the antenna ratio
first ECO round           5,142 s  3,218 s  tree at slow 2.610 to 3.382 ns, balanced to 2.610 to 3.370 ns (379 cells);
                                            setup at slow -0.246 ns, TNS -0.782 ns, hold +0.043 ns at fast; 0 router
                                            violations, and a ``10_eco.drc.rpt`` of 0 bytes
========================  =======  =======  =========================================================================

Every figure that run Y's record gives for these stages came out the same, at the pinned thread count, on another
machine.

Where it stopped
----------------

The first timing pass started after 4 h 26 min of run. At this machine's times, 1.4 to 1.6 times run Y's, it needs
about 100 minutes, and the second pass, the closing rounds, the clock trim, the views and sign-off (run Y's and run
Z's times: about 3 hours) about 4.5 hours more, so a ``make signoff`` from an empty folder takes 10 to 11 hours on
this machine. The run was stopped in the first
timing pass. Its stages from the first timing pass on, among them the clock trim that failed at ``9a1bf53``, have not
run from an empty folder, and no sign-off of a clean build exists yet. ``make signoff`` in the same folder restarts
from the first timing pass, since make rebuilds from the stage whose inputs changed, by content.
