Run V
=====

Run V is ``make signoff`` from an empty build folder, in a fresh clone of the repository at commit ``88ffc76``, at
the pinned 8 threads on 9 cores. It is the clean run that the closure and the release ask for. Beside it, the trunk
hold study read from DEF (Trunk hold on the routed database, runs/trunk_hold.rst) and the clock step trial
(runs/clock_step.rst) ran on the other six cores, so its stage times are longer than run R's.

The run had not finished by the time of this record. Each stage's stamp covers the content of its inputs, so the
same command in the same folder starts again at the first stage whose database is missing, and a later commit
that changes none of a stage's inputs leaves that stage's database in place.

Stages so far
-------------

=====================  ========  ========  ==================================================================
Stage                  Run V     Run R     Result in run V
=====================  ========  ========  ==================================================================
synthesis              80 s      81 s      netlist equal to run R's (same SHA-256 digest)
global placement       1,303 s   1,107 s   same HPWL and timing-driven figures as run R's
timing repair          1,036 s   826 s     report equal to run R's
clock tree             859 s     655 s     report equal to run R's
global route           921 s     647 s     overflow 0; reports equal to run R's
detailed route         2,312 s   1,780 s   0 router violations, 247 nets over the antenna ratio, as run R
first ECO round        2,596 s   1,950 s   summary equal to run R's: setup at slow -1.908 ns on the flow's
                                           extraction, tree balanced to 2.752 to 3.365 ns at slow
first timing pass      5,840 s   4,214 s   summary equal to run R's: full reroute, setup at slow -2.123 ns
=====================  ========  ========  ==================================================================

"Equal" means the report files compare equal byte for byte (``cmp``) with run R's, which ran the same stages from
an empty folder at ``32efdbb``, where these stages' inputs were the same. Global placement's log matches in its
iteration count (473), final HPWL and timing-driven figures. The second timing pass was running at the time of
this record.

Global placement
----------------

Of global placement's 1,303 s, about 330 s went to the Nesterov iterations and the first timing-driven trial repair
(at an overflow of 0.63), and about 870 s to the second trial repair (at 0.19), on one thread; the log was sampled
every 15 s. The same stage was most of the CI time; CI now places without the timing-driven trial repairs, which
keep no cell, and took 475 s at ``902f5ce`` with global placement at 103 s.
