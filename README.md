# AVESTA-HIL axis engine

`avesta_engine` is one axis engine of a drive hardware-in-the-loop emulator chip. It emulates a permanent-magnet
synchronous machine and the two-level inverter that drives it: every switch step (8 cycles of the 78 MHz core clock)
it averages the six gate events, solves the fixed-admittance inverter network against a per-phase companion of the
machine and drives the phase currents and voltages, and every machine step a multiply-accumulate engine integrates the
dq flux, reads the flux maps, refreshes the companion and computes the torque. A register port on a 25 MHz host clock
loads the maps and tables while the engine is halted. The block is hardened flat on sky130hd with six SRAM macros,
under a 15-year long-life timing grade.

![Final layout of run R2](runs/11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is not signed off. Run R2 is the best result and the one that the table gives: `make signoff` at the
pinned 8 threads at commit `52c77e2`, in run R's build folder, where every stage before the closing ECO round was
unchanged by content (run R, from an empty folder at `32efdbb`, built them); the record is
[runs/run_r2.rst](runs/run_r2.rst). Its sign-off gave SIGNOFF FAIL with 26 checks passed, DRC, LVS, routing,
parasitics, antenna, clocks and hold at every corner among them. Setup at the aged slow corner is open at -0.332 ns
on 11 endpoints, and electrical failed only on the pending row for run O2's slew pins, which covered nothing: with
that row removed, as committed, the electrical check passes on run R2 (`signoff run --only electrical`). Run R
([runs/run_r.rst](runs/run_r.rst)) showed that the closing round's incremental route rewrote the clock trunk nets
that it read from the database and left 211 of them open; since `52c77e2` the round routes the trunk nets again from
their guides and fails on any open net. Run O2 ([runs/run_o.rst](runs/run_o.rst)) had -0.649 ns and 8 slew pins. Of
the own checks on run R2, the clock tree misses skew and insertion at the slow corner (0.752 and 3.585 ns) and the
trunk rule does not hold. The RTL is frozen at commit `a4cabb2` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| switch step | 8 cycles | 8 cycles | bench `+test=workload` (`FIGURE switch_step_cycles`) |
| machine step | at most 36 cycles, lanes x cycles at most 72 | 36 cycles at 2 lanes | bench `+test=workload` |
| function against the reference model | bit exact | 12 of 12 runs pass; gate-level simulation passed (24 of 24 items) | sign-off, run R2 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | sign-off, run R2 |
| cell count | about 37,000 (estimate) | 56,219 after synthesis at 2 lanes with the delay mapping | sign-off, run R2 |
| starting utilization, every instance over the core | 46% | 46.00% on the floorplan database; 49.6% placed | run R2 |
| die | 1.25 to 1, 4.40 to 4.68 mm2 | 2383.26 x 1906.72 um, 4.544 mm2 | sign-off, run R2 |
| code coverage | lines and branches at 90% or more | 100% and 100%, three listed exclusions | sign-off, run R2 |
| clock skew | 0.6 ns at every corner | 0.752 ns slow (missed), 0.414 ns typical, 0.269 ns fast, on the extraction | `make check-clock-tree`, run R2 |
| clock insertion delay | 3.5 ns | 3.585 ns slow (missed), 1.859 ns typical, 1.213 ns fast | `make check-clock-tree`, run R2 |
| clock-pin slew at typical | 150 ps | 145.0 ps | sign-off, run R2 |
| port-register skew | sign-off's bound, every corner | 0.352 ns, sign-off's figure for core_clk (at most 0.5) | sign-off, run R2 |
| flops behind a clock gate | at least 90% | 97.8% (7,363 of 7,532) | `make check-gated-share`, run R2 |
| global-route overflow | none before detailed routing | 0 | run N |
| detailed route, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | sign-off, run R2 |
| setup, aged slow corner | met | -0.332 ns, 11 of 17,424 endpoints (1.248 ns in all): missed; -0.649 ns in run O2 | sign-off, run R2 |
| shift-mode setup, aged slow corner | met | +2.928 ns | sign-off, run R2 |
| hold | met at every corner | +0.072 ns fast, +0.122 ns typical, +0.191 ns slow (func); +0.076 ns fast (shift) | sign-off, run R2 |
| antenna | no net over the ratio | 0 nets | sign-off, run R2 |
| transition and capacitance | 1.0 ns data, 0.5 ns clock, no capacitance over | no pin over any limit at any corner | sign-off, run R2 (`--only electrical` with the committed pending list) |
| clock trunks | met3 and met4 at double width | 433 misses on 447 trunk nets: missed | `make check-trunks`, run R2 |
| idle power ratio | at most 15% | 7.9% (standard cells 3.831 of 48.604 mW; SRAMs typical only, estimate) | `make idle-power`, run R2 |
| static IR drop | 2% per rail | 0.370% (6.66 mV), worst rail | sign-off, run R2 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (26 passed; slack open; electrical failed on the stale pending row) | sign-off, run R2 |

Timing through the SRAMs rests on their typical-only Liberty view with the grade's derates, so every figure on an
SRAM path is an estimate, and so are the power and IR-drop figures of the SRAMs.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Setup misses by 0.332 ns at the aged slow corner on run R2 (11 endpoints), by 0.649 ns on run O2 and by 0.387 ns on
  run M, on the MAC lanes' digit registers behind the recoding logic. Each full ECO reroute moves the worst paths'
  nets again: run O2's passes estimated +0.021 and +0.056 ns before their routes and read -2.233 and -0.643 ns after
  them ([runs/run_o.rst](runs/run_o.rst)). The closing ECO round reroutes only the nets that it changes; on run R2 it
  took the second pass's -0.384 ns to -0.326 ns on the flow's extraction. A second closing round on its result, with
  setup repair by sizing and pin swaps only, is in the flow since `37731a7` (runs/run_r2.rst).
- The clock tree misses at slow: skew 0.752 ns against 0.6 ns and insertion 3.585 ns against 3.5 ns on run R2 (run
  O2: 0.674 and 3.428 ns). Its worst setup path launches from a register behind a 0.526 ns leaf delay cell. A balance
  on the routed block is undone in part by the next full reroute, and keeping the clock wires through a reroute left
  clock nets open (run O's passes: 110 nets; run R's closing round: 211 trunk nets).
- The trunk rule does not hold. A trunks-first detailed route kept the trunks on met3 and met4 until the other nets
  were routed, which moved 493 of them again ([runs/trunk_layers.rst](runs/trunk_layers.rst)). Held as special
  wiring, the trunks kept the rule while the other nets routed to 0 violations, but the router stopped with signal 11
  while writing that route back ([runs/trunk_hold.rst](runs/trunk_hold.rst)).
- Two mutants survive, and neither changes an output that the specification defines. The lookup's read-first flag
  is redone at the next lookup before use, and the pending eta is written well before the commit, so an inverted
  commit enable leaves the bus stable. The case `back_emf_limit` takes the leg Thevenin voltage less the back-EMF
  below -2^23 while the neutral is saturated low, on all three phases, and catches the mutant that inverted the low
  limit of phase c's difference.

## Test command

    make ci

This is what `.ci/run` calls. It checks the reference model (`python3 model/check_model.py`), regenerates the test
vectors and fails if they differ from the committed ones, runs the four-state reset check on Icarus, takes the design
through global placement and scan stitching with the floorplan and scan check and `signoff run --early`, and runs
`signoff run signoff/avesta_engine.toml --only lock,design,bench,coverage,mutants`, the flow and the bench side by
side. It took 17.3 minutes on the CI machine at commit `5a34b07`, most of it in global placement, and 18.9 minutes at
`c0375bb`.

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
| clock trunks | met3 and met4 at double width | 433 misses on 447 trunk nets: missed | `make check-trunks`, run R2 |
| scan shift | every chain shifts bit for bit | `make scan-shift` |
| idle power | idle at most 15% of full load | `make idle-power` |

The sign-off configuration feeds each supply at both ends of every met5 strap, as the plan says; its `[power]`
list is written by `scripts/power_sources.py`.

Each own check was seen to fail on a broken input ([runs/own_checks.rst](runs/own_checks.rst)), and `make check-demos`
repeats that for four of them. The design is one
level with no partitions, so it needs no flat timing across a hierarchy.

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
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/fourstate/` | the four-state reset check |
| `constraints/` | SDC by mode and the long-life grade |
| `flow/` | one Yosys or OpenROAD script per stage, and the settings |
| `scripts/` | the own checks and the study scripts of the run records |
| `tests/scan/` | the scan shift testbench |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
