Shift-mode clock relation
=========================

In shift mode both clocks run at 40 ns, but ``shift.sdc`` kept the functional bound of 12.82 ns on every path between
``host_clk`` and ``core_clk``. ``scan_en`` carries an input delay on each clock, so its ``core_clk``-referenced delay
reaching ``host_clk`` flops became a crossing under that bound, and the worst shift path of the second full pass
failed by 4.555 ns. The tester drives both clocks in phase from one source while shifting, so ``shift.sdc`` now times
the paths between them as synchronous single-cycle paths and checks no hold between them, because no scan chain links
the two clocks and their functional paths are not captured while ``scan_en`` is high.

All three variants were timed by ``signoff run --only slack,constrained,sdc,exceptions`` on the second full pass's
routed database (4 jobs), at the aged slow corner.

==========================================  ============================  ==========================================
Constraint                                  Worst ``scan_en`` path        Sign-off constraint checks
==========================================  ============================  ==========================================
12.82 ns crossing bounds (before)           -4.555 ns                     pass
40 ns crossing bounds                       +22.625 ns                    ``sdc`` fails: 40 is over the locked
                                                                          max_delay_ns of 12.82
12.82 ns bounds and false paths on          +23.776 ns                    ``constrained`` fails: the false paths
``scan_en``'s cross pairings                                              leave about 9,300 crossing endpoints unbounded
clocks synchronous in shift (adopted)       +23.488 ns                    pass
==========================================  ============================  ==========================================

The worst path before was ``scan_en`` to ``u_host_bridge.u_host_front_end.u_ready_sync.stage2$_DFF_PN0_/SCE``, and
that path now reads +23.661 ns. Shift setup at slow is +2.326 ns, set by a reset recovery path that the change leaves
alone. Every func figure was unchanged. Hold in shift mode was +0.114, +0.057 and +0.014 ns at slow, typical and
fast before and after.
