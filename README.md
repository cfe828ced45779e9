# AVESTA-HIL axis engine

`avesta_engine` is one axis engine of a drive hardware-in-the-loop emulator chip. It emulates a permanent-magnet
synchronous machine and the two-level inverter that drives it: every switch step (8 cycles of the 78 MHz core clock)
it averages the six gate events, solves the fixed-admittance inverter network against a per-phase companion of the
machine and drives the phase currents and voltages, and every machine step a multiply-accumulate engine integrates the
dq flux, reads the flux maps, refreshes the companion and computes the torque. A register port on a 25 MHz host clock
loads the maps and tables while the engine is halted. The block is hardened flat on sky130hd with six SRAM macros,
under a 15-year long-life timing grade.

![Final layout of run V](runs/11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The RTL was repaired after run V: the phase back-EMF, the companion conductances of a salient machine, the speed range
of the back-EMF, the settle rule and the core reset ([runs/machine_model.rst](runs/machine_model.rst)). The repaired
RTL passes the sign-off bench against the reference model, coverage and mutants, and the machine and reset tests at two
and four lanes, but its layout is not finished. The layout figures below are those of run V, made from the RTL frozen
at `a4cabb2`. Run W, the first full run of the present RTL, reached its first closing ECO round with setup at slow
-0.210 ns on the flow's extraction and is to be resumed ([runs/run_w.rst](runs/run_w.rst)).

Sign-off passes on run V, `make signoff` from a clean checkout at the pinned 8 threads
([runs/run_v.rst](runs/run_v.rst)): it ran at commit `88ffc76` to the first ECO timing pass and, in the same folder, at
`4cc0110`, which changes no flow input, from there to the end. Its sign-off step gave SIGNOFF PASS with 28 checks
passed, setup +0.045 ns at the aged slow corner and hold met at every corner among them, and `signoff run
signoff/avesta_engine.toml --release` on the same databases, from a clone with the locked limits beside it, gave SIGNOFF
PASS with 30 passed, lock and record among them ([runs/release_1_0.rst](runs/release_1_0.rst)). The block is not signed
off against its own checks: the clock tree misses skew and insertion at the slow corner (0.776 and 3.594 ns against 0.6
and 3.5 ns) and the trunk rule does not hold (433 misses on 447 trunk nets). Every report, the hand-off views and the
final picture of run V equal those of runs R to U, which first built the same stages in a chain of build folders (runs
R, R2, S, T and U; [runs/run_r.rst](runs/run_r.rst), [runs/run_s.rst](runs/run_s.rst)). The closing rounds took setup at
slow from -0.384 ns after the second timing pass to -0.337, -0.126, -0.034 and +0.054 ns on the flow's own extraction.
The RTL was frozen at commit `a4cabb2` and changed after it at `8321979` and `6c5a03c` for the review findings M1 to M5
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| switch step | 8 cycles | 8 cycles | bench `+test=workload` (`FIGURE switch_step_cycles`) |
| machine step | at most 36 cycles, lanes x cycles at most 72 | 36 cycles at 2 lanes | bench `+test=workload` |
| function against the reference model | bit exact | 12 of 12 runs pass at 2 lanes, and at 3 and 4 lanes on vectors made for them; gate-level simulation passed on run V (24 of 24 items) | sign-off `--only design,bench,coverage,mutants` on the present RTL; run V |
| machine and reset tests | stator current, saliency, speed range, settle rule, reset at the SRAM pins | 10 of 10 runs pass at 2 and 4 lanes | `make bench-lanes` on the present RTL |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 and 18 of 20 | sign-off on the present RTL |
| cell count | about 37,000 (estimate) | 56,219 after synthesis at 2 lanes with the delay mapping | sign-off, run V |
| starting utilization, every instance over the core | 46% | 46.00% on the floorplan database; 49.6% placed | run V |
| die | 1.25 to 1, 4.40 to 4.68 mm2 | 2383.26 x 1906.72 um, 4.544 mm2 | sign-off, run V |
| code coverage | lines and branches at 90% or more | 100% and 99.5%, two listed exclusions | sign-off on the present RTL |
| clock skew | 0.6 ns at every corner | 0.776 ns slow (missed), 0.419 ns typical, 0.273 ns fast, on the extraction | `make check-clock-tree`, run V |
| clock insertion delay | 3.5 ns | 3.594 ns slow (missed), 1.856 ns typical, 1.213 ns fast | `make check-clock-tree`, run V |
| clock-pin slew at typical | 150 ps | 145.0 ps | sign-off, run V |
| port-register skew | sign-off's bound, every corner | 0.366 ns, sign-off's figure for core_clk (at most 0.5) | sign-off, run V |
| flops behind a clock gate | at least 90% | 97.8% (7,363 of 7,532) | `make check-gated-share`, run V |
| global-route overflow | none before detailed routing | 0 | run V (global route report) |
| detailed route, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off, run V |
| setup, aged slow corner | met | +0.045 ns (func) | sign-off, run V |
| shift-mode setup, aged slow corner | met | +2.928 ns | sign-off, run V |
| hold | met at every corner | +0.072 ns fast, +0.122 ns typical, +0.189 ns slow (func); +0.076 ns fast (shift) | sign-off, run V |
| antenna | no net over the ratio | 0 nets | sign-off, run V |
| transition and capacitance | 1.0 ns data, 0.5 ns clock, no capacitance over | no pin over any limit at any corner | sign-off, run V |
| clock trunks | met3 and met4 at double width | 433 misses on 447 trunk nets: missed | `make check-trunks`, run V |
| idle power ratio | at most 15% | 7.9% (standard cells 3.832 of 48.619 mW; SRAMs typical only, estimate) | `make idle-power`, run V |
| static IR drop | 2% per rail | not measured yet with the supply fed at the block's met5 pins and the running window | first full run of the present RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed); with `--release`, SIGNOFF PASS (30 passed) | sign-off, run V |

Timing through the SRAMs rests on their typical-only Liberty view with the grade's derates, so every figure on an
SRAM path is an estimate, and so are the power and IR-drop figures of the SRAMs.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Setup is met on run V by +0.045 ns at sign-off, after four closing ECO rounds, so the margin is small. The last
  round changed only 6 nets by pin swaps besides routing the 446 trunk nets again; how much of its +0.09 ns came from
  the swaps and how much from the trunks' new routes has not been measured. The worst paths are the MAC lanes' digit
  registers behind the recoding logic (runs/run_s.rst).
- The clock tree misses at slow: skew 0.776 ns against 0.6 ns and insertion 3.594 ns against 3.5 ns on run V (run O2:
  0.674 and 3.428 ns). On run R2 the worst setup path launched from a register behind a 0.526 ns leaf delay cell. A
  balance on the routed block is undone in part by the next full reroute, and keeping the clock wires through a
  reroute left clock nets open (run O's passes: 110 nets; run R's closing round: 211 trunk nets). A clock step in a
  fifth closing round, tried on run U's database and not in the flow, brought skew to 0.592 ns but left insertion at
  3.526 ns, broke the 150 ps clock-pin slew at typical (0.193 ns) and cut setup to +0.014 ns
  ([runs/clock_step.rst](runs/clock_step.rst)).
- The trunk rule does not hold. A trunks-first detailed route kept the trunks on met3 and met4 until the other nets
  were routed, which moved 493 of them again ([runs/trunk_layers.rst](runs/trunk_layers.rst)). Held as special
  wiring, the trunks kept the rule while the other nets routed to 0 violations, but the router stopped with signal 11
  while writing that route back. Read from DEF, the same hold wrote back, and the spliced block passes the trunk
  check (402 nets, 0 misses) with 514 nets over the antenna ratio; the flow does not use it yet, because antenna
  repair and the ECO passes, which route every net again, would also have to keep the hold
  ([runs/trunk_hold.rst](runs/trunk_hold.rst)).
- Four mutants survive, and none changes an output that the specification defines. The lookup's read-first flag
  is redone at the next lookup before use, and the pending eta is written well before the commit, so an inverted
  commit enable leaves the bus stable. A lane issue enable stuck at one adds products of zero operands, because the
  operands keep their own slot decode, so every sum is unchanged. The host reset's stage in the core stuck at one
  leaves the capture gated by the request's own synchronizer, which the host reset clears with the same two-edge
  delay. The case `back_emf_limit` takes the leg Thevenin voltage less the back-EMF below -2^23 while the neutral is
  saturated low, on all three phases, and catches the mutant that inverted the low limit of phase c's difference.

## Test command

    make ci

This is what `.ci/run` calls. It checks the reference model (`python3 model/check_model.py`), regenerates the test
vectors and fails if they differ from the committed ones, runs the four-state reset check on Icarus, takes the design
through global placement and scan stitching with the floorplan and scan check and `signoff run --early`, and runs
`signoff run signoff/avesta_engine.toml --only lock,design,bench,coverage,mutants` and `make bench-lanes` (the machine
and reset tests at two and four lanes), the flow and the benches side by side.
Global placement runs there without its timing-driven trial repairs (`CI_PLACE_TIMING_DRIVEN=0`): they keep no cell, but
the second of them took about 870 s on one thread in run V's global placement (1,303 s in all), and with them CI took 26
to 37 minutes. Without them CI took 7.9 minutes (475 s, global placement 103 s) on a clean clone at `902f5ce`, on 6
pinned cores beside a flow run, and 5.7 minutes (340 s) at `e1861f5` on 14 pinned cores. With the lane tests it took
6.3 minutes (378 s) at `fe60561` on 6 pinned cores beside a flow run. CI's placement is therefore not
the one that `make signoff` makes, and the early sign-off check in CI judges CI's placement; the timing-driven placement
runs in every `make signoff`.

`make signoff` builds from a clean checkout to GDS and the hand-off views (`build/flow/handoff`: GDS, LEF, Liberty at
each corner with the aged slow model, netlist, SPEF and SDC), then runs `signoff run signoff/avesta_engine.toml` and
the own checks, and fails if any of them fails. It takes several hours. Runs repeat at the pinned thread count
(`THREADS` in `flow/settings.mk`).

| Own check | Target | Command |
|---|---|---|
| four-state reset simulation | no control output unknown after reset | `make fourstate` |
| floorplan and scan | utilization, keep-outs, pin sides, macro orientation, eight chains, layers | `make check-floorplan` |
| starting utilization | 46% | `make check-utilization` |
| clock gating | at least 90% of flops behind a gate | `make check-gated-share` |
| clock tree | skew 0.6 ns, insertion 3.5 ns at every corner | `make check-clock-tree` |
| clock trunks | met3 and met4 at double width | `make check-trunks` |
| scan shift | every chain shifts bit for bit | `make scan-shift` |
| idle power | idle at most 15% of full load | `make idle-power` |

Sign-off feeds each supply at the block's met5 pins, which the power grid stage makes at both ends of every met5
strap, and averages power and IR drop over the window in which the workload runs the engine.

Each own check was seen to fail on a broken input ([runs/own_checks.rst](runs/own_checks.rst)), and `make check-demos`
repeats that for four of them. The design is one
level with no partitions, so it needs no flat timing across a hierarchy.

The study scripts under `scripts/` (`study_*`) read databases of runs M to V, all made from the RTL frozen at
`a4cabb2`, and each run record names the run it read. The flow and CI do not call them.

Other targets: `make vectors` (regenerate `tests/cases/`), `make place` (the flow through detailed placement),
`make fourstate`, `make bench`, and one target for each stage (`cts`, `global-route`, `detail-route`, `eco`,
`eco-pass`, `eco-timing`, `eco-fix`, `eco-fix-2`, `eco-fix-3`, `eco-fix-4`, `finish`, `gds`, `handoff`).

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
| `tests/lanes/` | the runner of the machine and reset tests at two and four lanes |
| `tests/fourstate/` | the four-state reset check |
| `constraints/` | SDC by mode and the long-life grade |
| `flow/` | one Yosys or OpenROAD script per stage, and the settings |
| `scripts/` | the own checks, and the study scripts of the run records, outside the build and CI |
| `tests/scan/` | the scan shift testbench |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
