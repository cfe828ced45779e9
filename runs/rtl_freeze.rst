RTL freeze
==========

The RTL is frozen at commit ``a4cabb2`` ("Hold the leg resistance of each switch step, with a leg-break case"). From
then on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit, and CI
runs ``coverage`` with the bench and mutants (``make bench``).

Last changes before the freeze
------------------------------

===========  ==============================================================  ================================================
Commit       Change                                                          Reason
===========  ==============================================================  ================================================
``58ecbfa``  switch loop and MAC lane writeback re-cut                       placed stages 2 and 4 at -1.09 and -2.82 ns
                                                                             (``runs/timing_repair.rst``)
``a4cabb2``  leg resistance held for the whole switch step                   ``+test=leg_break``: ``switch step 72: ...
                                                                             voltage a -32768 ..., expected a 21792``
===========  ==============================================================  ================================================

State at the freeze
-------------------

The bench passes 12 of 12 runs (16 of 16 items). ``signoff run --only coverage`` gives 100% of lines and 100% of
branches with three listed exclusions (99.17% and 98.34% before the leg-break case and the reset-release sweep). Mutants: 28 of 30
and 19 of 20 in control logic are caught. The placed design meets the placement target at the aged slow corner
(``runs/delay_mapping.rst``). Global routing still overflows, and setup at global route is -1.2 ns after repair
(``runs/first_full_pass.rst``). That is left to the floorplan and placement, not the RTL, until a report shows a
path that placement cannot shorten.

Changes after the freeze
------------------------

===========  ==============================================================  ================================================
Commit       Change                                                          Reason
===========  ==============================================================  ================================================
``8321979``  phase back-EMF, star conductances, 24-bit speed factor, settle  review findings M1 to M4 and their failing tests
             count loaded only by the seeds of invalid reciprocals           (``runs/machine_model.rst``)
``6c5a03c``  core reset sampled on ``core_clk`` by its ``reset_sync``        review finding M5 and ``reset_pins``
===========  ==============================================================  ================================================
