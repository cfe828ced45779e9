# AVESTA-HIL axis engine

`avesta_engine` is one axis engine of a drive hardware-in-the-loop emulator chip. It emulates a permanent-magnet
synchronous machine and the two-level inverter that drives it: every switch step (8 cycles of the 78 MHz core clock)
it averages the six gate events, solves the fixed-admittance inverter network against a per-phase companion of the
machine and drives the phase currents and voltages, and every machine step a multiply-accumulate engine integrates the
dq flux, reads the flux maps, refreshes the companion and computes the torque. A register port on a 25 MHz host clock
loads the maps and tables while the engine is halted. The block is hardened flat on sky130hd with six SRAM macros,
under a 15-year long-life timing grade.

![Routed layout of the second full pass](runs/11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is not signed off. The second pass to GDS routes a floorplan that still overflows at global route, so the
routed figures are those of a dirty layout, and the whole `signoff run` on it ends in SIGNOFF OPEN: every failing
check stands in `signoff/pending` ([runs/second_full_pass.rst](runs/second_full_pass.rst)). The RTL is frozen at
commit `a4cabb2` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| switch step | 8 cycles | 8 cycles | bench `+test=workload` (`FIGURE switch_step_cycles`) |
| machine step | at most 36 cycles, lanes x cycles at most 72 | 36 cycles at 2 lanes | bench `+test=workload` |
| function against the reference model | bit exact | 12 of 12 runs pass | `signoff run --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| cell count | about 37,000 (estimate) | 56,225 after synthesis at 2 lanes with the delay mapping, 75,951 after placement and repair (44,851 at 2 lanes, 45,411 at 3 and 48,073 at 4 with the earlier area mapping; 61,475 at the first synthesis at 3 lanes) | [runs/delay_mapping.rst](runs/delay_mapping.rst) |
| starting utilization | 46% | 46.05% | [runs/delay_mapping.rst](runs/delay_mapping.rst) |
| die aspect | 1.25 to 1 | 1890.6 x 1512.3 um | [runs/delay_mapping.rst](runs/delay_mapping.rst) |
| placed setup, aged slow corner | WNS no worse than -0.64 ns at placement | -0.065 ns, every switch-loop stage positive (stage 4 +0.087 ns) | [runs/delay_mapping.rst](runs/delay_mapping.rst) |
| placed hold, aged slow corner | not negative | +0.226 ns | [runs/delay_mapping.rst](runs/delay_mapping.rst) |
| code coverage | lines and branches at 90% or more | 100% and 100%, three listed exclusions | `signoff run --only coverage` |
| clock skew, aged slow corner | 0.6 ns | 0.543 ns at the tree stage (fast 0.272); 1.075 ns on the routed parasitics | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| clock insertion delay | 3.5 ns | 3.374 ns at slow at the tree stage; 4.032 ns on the routed parasitics | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| clock-pin slew at typical | 150 ps | 230.6 ps on 274 of 7,532 pins after routing (0.202 ns at slow at the tree stage) | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| flops behind a clock gate | at least 90% | 97.8% (7,363 of 7,532) | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| global-route overflow | none before detailed routing | 35,534 (19,413 with a 40 um halo, not yet in a full pass) | [runs/second_full_pass.rst](runs/second_full_pass.rst), [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| setup at global route, aged slow corner | met | -1.462 ns, TNS -77.6 ns after repair | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| setup after routing, aged slow corner | met | -3.464 ns func, -4.555 ns shift (sign-off, unfinished route) | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| hold after routing | met at every corner | +0.114 ns slow, +0.057 ns typical, +0.014 ns fast | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| idle power ratio | at most 15% | 8.7% of standard-cell power on the routed database (SRAM views typical only: estimate) | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| static IR drop | 2% per rail | 0.101% with the feed at the met5 straps' west and east ends | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| gate-level simulation | every run on both netlists | 24 of 24 | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| sign-off in every mode, DRC and LVS | SIGNOFF PASS | not passed: 306,182 router violations after two iterations, 43,659 DRC violations, 1,666 shorts in LVS, 997 antenna nets, 2,570 slew pins | [runs/second_full_pass.rst](runs/second_full_pass.rst) |

Timing through the SRAMs rests on their typical-only Liberty view with the grade's derates, so every figure on an
SRAM path is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Global routing overflows by 35,534, and two detailed-route iterations leave 306,182 violations. A study of
  fourteen floorplan variants ([runs/floorplan_study.rst](runs/floorplan_study.rst)) found the crossings over the
  SRAMs and the packed band to be the cause, and only a 40 um halo in place of 20 halved the overflow (19,413 after
  the tree, at the same starting utilization). It raises the tree's insertion delay to 3.794 ns at slow, and it has
  not had a full pass. Until the route is clean, antenna repair and the ECO do not run.
- Setup misses by 3.464 ns at the aged slow corner after routing, on paths that the unfinished route lengthens, and
  the clock tree misses its skew, insertion and slew targets on the routed parasitics.
- Two mutants survive, and neither changes an output that the specification defines. The lookup's read-first flag
  is redone at the next lookup before use, and the pending eta is written well before the commit, so an inverted
  commit enable leaves the bus stable. The case `back_emf_limit` takes the leg Thevenin voltage less the back-EMF
  below -2^23 while the neutral is saturated low, on all three phases, and catches the mutant that inverted the low
  limit of phase c's difference.
- The locked limits give a planned size of 74,000 cells, twice the requirements' estimate of about 37,000. The
  limit is kept unchanged and the row `limits_cells` records it.

## Test command

    make ci

This is what `.ci/run` calls. It checks the reference model (`python3 model/check_model.py`), regenerates the test
vectors and fails if they differ from the committed ones, runs the four-state reset check on Icarus, takes the design
through global placement and scan stitching with the floorplan and scan check and `signoff run --early`, and runs
`signoff run signoff/avesta_engine.toml --only lock,design,bench,coverage,mutants`. It takes about 20 minutes on 8
threads.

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
| clock trunks | met3 or met4 at double width and spacing | `make check-trunks` |
| scan shift | every chain shifts bit for bit | `make scan-shift` |
| idle power | idle at most 15% of full load | `make idle-power` |

The sign-off configuration feeds each supply at both ends of every met5 strap, as the plan says; its `[power]`
list is written by `scripts/power_sources.py`.

Each own check was seen to fail on a broken input ([runs/own_checks.rst](runs/own_checks.rst)), and `make check-demos`
repeats that for four of them. The design is one
level with no partitions, so it needs no flat timing across a hierarchy.

Other targets: `make vectors` (regenerate `tests/cases/`), `make place` (the flow through detailed placement),
`make fourstate`, `make bench`, and one target for each stage (`cts`, `global-route`, `detail-route`, `eco`,
`finish`, `gds`, `handoff`).

## Tools

The sign-off is the installed `signoff` command, which this project needs and does not contain. The flow needs Yosys
with `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, Icarus Verilog, Python 3 and the
sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`. Run-time copies of the SRAM views that the
flow needs are made under `build/` by `flow/sram_views.sh`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `avesta_engine` |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/fourstate/` | the four-state reset check |
| `constraints/` | SDC by mode and the long-life grade |
| `flow/` | one Yosys or OpenROAD script per stage, and the settings |
| `scripts/` | the own checks |
| `tests/scan/` | the scan shift testbench |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
