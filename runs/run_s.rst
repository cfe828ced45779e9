Run S
=====

Run S is ``make signoff`` at the pinned 8 threads at commit ``37731a7``, in a copy of run R2's build folder, where
every stage up to the second ECO timing pass was unchanged by content (run R built them from an empty folder at
``32efdbb``). It runs the closing round (``10_eco_fix``) again, since its script changed, and then the second
closing round (``10_eco_fix_2``). Both rounds repair setup by sizing and pin swaps only (runs/run_r2.rst) and route
the trunk nets again from their guides.

Closing rounds
--------------

On each round's own extraction (flow's rules, max RC at slow; in ns, func mode):

=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========
Round    estimate  cells    nets      route     slow setup  slow TNS    slow hold   fast hold
                   changed  rerouted  sessions
=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========
before                                          -0.384      -3.106      0.175       0.043
first    +0.066    82       271       3         -0.337      -1.292      0.191       0.046
second   +0.075    14       69        1         -0.126      -0.278      0.189       0.050
third    +0.101    10       49        1         -0.034      -0.034      0.190       0.052
fourth   +0.072    0        6         1         +0.054      0.000       0.190       0.044
=======  ========  =======  ========  ========  ==========  ==========  ==========  ==========

The estimate is the repair's own worst setup slack at slow before the route. The first round's route sessions
stopped twice on DRT-1231 at the same ``RESET_B`` pins as run R2's; the second routed at its first session. Both
ended with 0 router violations, 0 antenna nets and no partially annotated driver. Shift mode after the second round:
setup +2.927 ns, hold +0.050 ns at fast. Each round's repair reached about +0.07 ns on its estimate, short of its
0.1 ns margin, and each route then lost 0.2 to 0.4 ns of it, so a third round (``make eco-fix-3``) follows in the
flow since the commit after this run.

The third round is run T: ``make signoff`` at ``13de60c`` in a copy of run S's build folder taken after its second
round, so that it started at the third round. It left one endpoint at -0.034 ns, and a fourth round (``make
eco-fix-4``) follows in the flow since the commit after it.
