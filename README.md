# AVESTA-HIL axis engine

`avesta_engine` is one axis engine of a drive hardware-in-the-loop emulator chip. It emulates a permanent-magnet
synchronous machine and the two-level inverter that drives it: every switch step (8 cycles of the 78 MHz core clock)
it averages the six gate events, solves the fixed-admittance inverter network against a per-phase companion of the
machine and drives the phase currents and voltages, and every machine step a multiply-accumulate engine integrates the
dq flux, reads the flux maps, refreshes the companion and computes the torque. A register port on a 25 MHz host clock
loads the maps and tables while the engine is halted. The block is hardened flat on sky130hd with six SRAM macros,
under a 15-year long-life timing grade.

![Final layout of run Z, the RTL of 1cdbdcc](runs/11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL at the head of main is not laid out. It carries the repairs of the review findings M6 and M7 (`bdfea27`,
`da76469`, the neutral weights and the saliency limit) and M8 and M9 (`1cdbdcc`, the leg and stator resistances lost
to rounding) ([doc/design_review.rst](doc/design_review.rst)), and since `9ee2723` an injection beyond the star's limit
of 2.75 to 1 that rounds once instead of once a machine step ([runs/machine_model.rst](runs/machine_model.rst),
Injection rounding). The last finished layout is run Z, signed off at `9a1bf53` from the RTL of `1cdbdcc`, which
lacks that repair ([runs/run_z.rst](runs/run_z.rst)): run Y's synthesis to second ECO timing pass (`make signoff` from
an empty folder at `923d7be`, [runs/run_y.rst](runs/run_y.rst)), then, with make restarting by content, the closing
rounds with the decap room at `f307651`, and the slow-net round, clock trim, hand-off views, sign-off and own checks at
`3b51ed4`, at the pinned 8 threads.

Run Z is signed off: SIGNOFF PASS with 28 checks passed, setup at the aged slow corner +0.094 ns. Of the own checks,
the clock tree meets its targets at every corner (slow: skew 0.560 ns, insertion 3.397 ns), and the trunk rule misses
on 452 of 476 trunk nets (run V: 433 on 447). The layout rows of the table below are run Z's, of the RTL of `1cdbdcc`;
the function rows name the commit that they ran at.

Run Z was made in a folder that held run Y's files. Its third and fourth closing rounds and its slow-net round kept
their input blocks and, with the flow of `3b51ed4`, wrote no route report of their own, so its clock trim read the
route report that run Y's fourth closing round had left there. Run Z's record has the clock trim routing only the net
that it changed, so that report named no net. The flow now carries a kept round's route report forward and stops where
one is missing (`make check-kept-report`). Run AA, `make signoff` from an empty folder with the present flow
([runs/run_aa.rst](runs/run_aa.rst)), gave run Y's figures at every stage through the first ECO round and was stopped
in the first timing pass. Run AB, `make signoff` from an empty folder at `9ee2723`
([runs/run_ab.rst](runs/run_ab.rst)), lays out the RTL at the head: it finished the first ECO round (0 router
violations, setup at slow -0.482 ns before the timing passes) and was stopped in the first timing pass, about 6 hours
of run short of sign-off. Run AC, `make signoff` from an empty folder with the same RTL and the detailed router on 14
threads ([runs/run_ac.rst](runs/run_ac.rst)), finished the first timing pass after 5 h 13 min, with setup at slow
-1.152 ns after its full route, and was stopped in the second timing pass; the second timing pass, the closing
rounds, the clock trim, the views, sign-off and the own checks have not run. No build from an empty folder has yet
been signed off, and the layout figures below are run Z's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| switch step | 8 cycles | 8 cycles | bench `+test=workload` (`FIGURE switch_step_cycles`) |
| machine step | at most 36 cycles, lanes x cycles at most 72 | 36 cycles at 2 lanes | bench `+test=workload` |
| function against the reference model | bit exact | 16 of 16 bench items pass at 2 lanes; gate-level simulation of run Z's synthesis and final netlists (RTL of `1cdbdcc`), 24 of 24 items | `signoff run --only lock,design,bench,coverage,mutants` in CI at `9ee2723`; sign-off, run Z |
| machine and reset tests | stator current, saliency, speed range, settle rule, neutral current sum, high saliency, injection drift, leg and stator resistance, volt-second limit, torque from the map, reset at the SRAM pins | injection drift: phase currents within 7.9 mA (L_q = 4 L_d) and 5.9 mA (L_d = 4 L_q) of the flux state over 300,000 cycles, limit 31.2 mA; leg resistance: currents 99.847% and flux 99.804% against 99.804%; stator resistance: 96.03 to 96.13% on each axis against 96.08%; current sum at most 2 LSB; high saliency within 2.5%; every test passes at 2, 3 and 4 lanes | `make bench-lanes` in CI at `9ee2723`, all 36 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 and 17 of 20 | sign-off `--only` in CI at `9ee2723` |
| cell count | about 37,000 (estimate) | 64,388 after synthesis at 2 lanes with the delay mapping; 78,788 placed cells counted by sign-off on the final database | sign-off, run Z |
| starting utilization, every instance over the core | 46% | 45.99% on the floorplan database; 49.93% placed | `make check-utilization`, sign-off, run Z |
| die | 1.25 to 1, 4.40 to 4.68 mm2 | 2407.18 x 1925.76 um, 4.636 mm2 | sign-off, run Z |
| code coverage | lines and branches at 90% or more | 99.8% (1,148 of 1,150) and 98.7% (472 of 478), two listed exclusions; the clamps of the flux change, the injection (with the remainder of a clamped `D`) and `1 + sigma` are reached by no vector | sign-off `--only` in CI at `9ee2723` |
| clock skew | 0.6 ns at every corner | 0.560 ns slow, 0.334 ns typical, 0.227 ns fast, on the extraction | `make check-clock-tree`, run Z |
| clock insertion delay | 3.5 ns | 3.397 ns slow, 1.793 ns typical, 1.184 ns fast | `make check-clock-tree`, run Z |
| clock-pin slew at typical | 150 ps | 140.6 ps | sign-off, run Z |
| port-register skew | sign-off's bound, every corner | 0.206 ns for core_clk in func mode (at most 0.5), 0.283 ns in shift mode (at most 1.2) | sign-off, run Z |
| flops behind a clock gate | at least 90% | 97.8% (7,549 of 7,716) | `make check-gated-share`, run Z |
| global-route overflow | none before detailed routing | 0 | run Y's global route, which run Z shares |
| detailed route, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off, run Z |
| setup, aged slow corner | met | +0.094 ns (func) | sign-off, run Z |
| shift-mode setup, aged slow corner | met | +3.542 ns | sign-off, run Z |
| hold | met at every corner | +0.087 ns fast, +0.171 ns typical, +0.258 ns slow (func and shift) | sign-off, run Z |
| antenna | no net over the ratio | 0 nets | sign-off, run Z |
| transition and capacitance | 1.0 ns data, 0.5 ns clock, no capacitance over | no pin over any limit at any corner | sign-off, run Z |
| clock trunks | met3 and met4 at double width | 452 misses on 476 trunk nets: missed | `make check-trunks`, run Z |
| idle power ratio | at most 15% | 7.7% (standard cells 3.971 of 51.744 mW; SRAMs typical only, estimate) | `make idle-power`, run Z |
| static IR drop | 2% per rail, fed where the chip feeds the block | 0.235% (4.23 mV) on VPWR and 0.227% (4.09 mV) on VGND, fed only at the pins at both ends of every met5 strap (estimate, SRAMs typical only) | sign-off, run Z |
| power while the engine runs | for the chip's budget | 93.54 mW at typical over the running window, 41.74 mW of it in the SRAMs at their stated power (estimate) | sign-off, run Z |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off, run Z |

Timing through the SRAMs rests on their typical-only Liberty view with the grade's derates, so every figure on an
SRAM path is an estimate, and so are the power and IR-drop figures of the SRAMs.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Current density is not judged. On the strap-end feed of a copy of run W's final database, the busiest met4 to met5
  via (a single cut, VGND at (12.35, 1710.69) um near the sine table) carries 2.31 mA against the technology LEF's
  average limit of 2.49 mA at 90 C, 93% of it. Sign-off writes each segment's current but has no check of it, and no
  own check reads it yet.
- The injection that carries the conductance beyond the star's limit of 2.75 to 1 follows the flux two to three
  machine steps late. Right after a change of voltage the phase currents of such a machine trail the flux state by
  the left-out conductance's share of those steps, 2.5% at most in `high_saliency`.
- The flux state and the phase currents integrate voltages that are rounded in different ways. This is found by
  reading the plan, not measured. The volt-seconds take the terminal voltage floored to 2^-10 V (`vth_k`), the
  currents take it rounded to the nearest (`vr_k`), and the phase back-EMF `e_k` of the companion is floored to
  2^-10 V while the flux takes `e_d` and `e_q` whole. Where these roundings differ from phase to phase and hold still,
  as at standstill with PWM edges that do not move or with a non-zero `R_S`, they are a bias of at most about 2 mV
  between the two integrators. With no leg resistance nothing draws the phase currents back, and at 1 mH they would
  move away from the flux state by up to about 2 A a second; a leg resistance holds the difference near that bias
  divided by `R_leg`. No test drives such a case: `injection_drift` drives whole vectors with no stator resistance at
  rest, where neither rounding leaves a remainder.
- The trunk rule does not hold (452 misses on 476 trunk nets on run Z, run V: 433 on 447); every trunk net carries
  some met1 or met2 wire at its pins. A trunks-first detailed route kept the trunks on met3 and met4 until the other
  nets were routed, which moved 493 of them again
  ([runs/trunk_layers.rst](runs/trunk_layers.rst)). Held as special wiring, the trunks kept the rule while the other
  nets routed to 0 violations, but the router stopped with signal 11 while writing that route back. Read from DEF, the
  same hold wrote back, and the spliced block passes the trunk check (402 nets, 0 misses) with 514 nets over the
  antenna ratio; the flow does not use it yet, because antenna repair and the ECO passes, which route every net again,
  would also have to keep the hold ([runs/trunk_hold.rst](runs/trunk_hold.rst)).
- The scan networks are repaired late. The second timing pass's full route left a 13-load `scan_en` net with 3,702 um
  of wire over 481 um of half-perimeter (2.58 ns at slow), which the closing rounds keep; the slow-net round after
  them splits it. Sign-off times these nets although its modes hold `scan_en` and `scan_mode` constant, and no
  sign-off check times the `scan_en` transition before a capture edge ([runs/run_w.rst](runs/run_w.rst)).
- Seven mutants survive the sign-off bench at `9ee2723`, the same seven as at `b253ede`, where the probes below were
  run. A lane issue enable stuck at one, in either of its two drawn forms, adds products of zero operands, and the host
  reset's stage in the core stuck at one leaves the capture gated by the request's own synchronizer. A bit of the
  volt-second saturation stuck at one (`switch_solver.sv` line 78) fails `volt_second_limit` at two lanes, and the map
  lookup's column load condition inverted fails `torque_map` at four lanes. Neither test is in the sign-off bench, which
  holds at most 12 runs, so sign-off still counts both as survivors. No test found a difference from the saturation bit
  at three and four lanes or from the inverted column load at two and three lanes. The two others are equivalent by
  reading of the RTL. A `read_first` of the map lookup that is never reset starts at most one stale lookup, whose result
  is overwritten before it is used. The current fraction register loaded in every cycle holds the same value as the
  original in every cycle, because the stage-6 sums that it copies change only at the edge before its own load. Eight
  bench runs at two lanes and probes of a core reset at each cycle of the machine step showed no difference for either.
  The limits of `1 + sigma`, of the flux change and of `D` are reached by no case.

## Test command

    make ci

This is what `.ci/run` calls. It checks the reference model (`python3 model/check_model.py`), regenerates the test
vectors and fails if they differ from the committed ones, runs the four-state reset check on Icarus and the
route-report test of the closing rounds (`tests/flow/kept_report.sh`: a round that keeps its input block must copy its
input's route report, remove a stale one of its own, and stop where the input's is missing), takes the design
through global placement and scan stitching with the floorplan and scan check and `signoff run --early`, and runs
`signoff run signoff/avesta_engine.toml --only lock,design,bench,coverage,mutants` and `make bench-lanes` (the machine
and reset tests at two, three and four lanes), the flow and the benches side by side.
Global placement runs there without its timing-driven trial repairs (`CI_PLACE_TIMING_DRIVEN=0`): they keep no cell, but
the second of them took about 870 s on one thread in run V's global placement (1,303 s in all), and with them CI took 26
to 37 minutes. Without them CI took 7.9 minutes (475 s, global placement 103 s) on a clean clone at `902f5ce`, on 6
pinned cores beside a flow run, and 5.7 minutes (340 s) at `e1861f5` on 14 pinned cores. With the lane tests it took
6.3 minutes (378 s) at `fe60561` on 6 pinned cores beside a flow run, and 8.2 minutes (495 s) at `d9e9986` beside a
sign-off run. With the lane tests at three lane counts and the two new machine tests it took 20.3 minutes (1,218 s) at
`57cb1f6` on 5 pinned cores beside a flow run, 33.4 minutes (2,002 s) at `5a5563e` and, with `injection_drift` at
three lane counts, 52.7 minutes (3,159 s) at `9ee2723`, each on 7 pinned cores beside a flow run. CI's placement is
therefore not the one that `make signoff` makes, and the early sign-off check in CI judges CI's placement; the
timing-driven placement runs in every `make signoff`.

`make signoff` builds from a clean checkout to GDS and the hand-off views (`build/flow/handoff`: GDS, LEF, Liberty at
each corner with the aged slow model, netlist, SPEF and SDC), then runs `signoff run signoff/avesta_engine.toml` and the
own checks, and fails if any of them fails. It takes about 7 hours at run Y's and run Z's stage times, and 10 to 11
hours at run AA's, on a machine at 2.0 GHz; on that machine run AC reached the end of the first ECO round after 3 h 18
min with the router on 14 threads, against run AB's 4 h 19 min on 8. Runs repeat at the pinned thread counts (`THREADS`
in `flow/settings.mk`, and `ROUTE_THREADS` in `flow/route.mk` for the detailed router).

| Own check | Target | Command |
|---|---|---|
| four-state reset simulation | no control output unknown after reset | `make fourstate` |
| floorplan and scan | utilization, keep-outs, pin sides, macro orientation, eight chains, layers | `make check-floorplan` |
| starting utilization | 46% | `make check-utilization` |
| clock gating | at least 90% of flops behind a gate | `make check-gated-share` |
| clock tree | skew 0.6 ns, insertion 3.5 ns at every corner | `make check-clock-tree` |
| clock trunks | met3 and met4 at double width and spacing | `make check-trunks` |
| scan shift | every chain shifts bit for bit | `make scan-shift` |
| idle power | idle at most 15% of full load | `make idle-power` |

Sign-off feeds each supply at the block's met5 pins, which the power grid stage makes at both ends of every met5
strap, and averages power and IR drop over the window in which the workload runs the engine.

Each own check was seen to fail on a broken input ([runs/own_checks.rst](runs/own_checks.rst)), and `make check-demos`
repeats that for four of them. The design is one
level with no partitions, so it needs no flat timing across a hierarchy.

The study scripts under `scripts/` (`study_*`) read databases of runs M to V, all made from the RTL frozen at
`a4cabb2`, and each run record names the run it read. The flow and CI do not call them, and the present flow does not
need them. Each runs at the commit that last changed it, with the flow scripts of that commit: `study_branch_groups`
at `695d884`, `study_clock_round` and `study_clock_step` at `cffe285`, `study_detours` at `89b94e1`,
`study_routed_timing` at `694de66`, `study_slew_nets` at `dd1a0f7`, `study_trunk_route`, `study_trunk_hold` and
`study_trunk_procs` at `911f124`, and `study_trunk_hold_def` and `study_trunk_splice` at `9818771`.

Other targets: `make vectors` (regenerate `tests/cases/`), `make place` (the flow through detailed placement),
`make fourstate`, `make bench`, and one target for each stage (`cts`, `global-route`, `detail-route`, `eco`,
`eco-pass`, `eco-timing`, `eco-fix`, `eco-fix-2`, `eco-fix-3`, `eco-fix-4`, `eco-nets`, `finish`, `gds`, `handoff`).

## Tools

The sign-off is the installed `signoff` command, which this project needs and does not contain. The flow needs Yosys
with `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, Icarus Verilog, Python 3 and the
sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`. Run-time copies of the SRAM views that the
flow needs are made under `build/` by `flow/sram_views.sh`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `avesta_engine` |
| `tb/` | the self-checking testbench and the reset probe of the SRAM pins |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` and `model/gen_machine_cases.py` |
| `tests/lanes/` | the runner of the machine and reset tests at two, three and four lanes |
| `tests/fourstate/` | the four-state reset check |
| `tests/flow/` | the route-report test of the closing rounds, with a stand-in edit session |
| `constraints/` | SDC by mode and the long-life grade |
| `flow/` | one Yosys or OpenROAD script per stage, and the settings |
| `scripts/` | the own checks, and the study scripts of the run records, outside the build and CI |
| `tests/scan/` | the scan shift testbench |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
