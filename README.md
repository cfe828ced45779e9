# AVESTA-HIL axis engine

`avesta_engine` is one axis engine of a drive hardware-in-the-loop emulator chip. It emulates a permanent-magnet
synchronous machine and the two-level inverter that drives it: every switch step (8 cycles of the 78 MHz core clock)
it averages the six gate events, solves the fixed-admittance inverter network against a per-phase companion of the
machine and drives the phase currents and voltages, and every machine step a multiply-accumulate engine integrates the
dq flux, reads the flux maps, refreshes the companion and computes the torque. A register port on a 25 MHz host clock
loads the maps and tables while the engine is halted. The block is hardened flat on sky130hd with six SRAM macros,
under a 15-year long-life timing grade.

![Final layout of run K](runs/11_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is not signed off. The outline is sized for 46% starting utilization by the instance measure, with the
macros in two rows ([runs/two_row_floorplan.rst](runs/two_row_floorplan.rst)). Run K is `make signoff` from an empty
build folder at the pinned 8 threads, with its ECO at commit `bb8b34d` and its finish at `5156eb8`. Its sign-off gave
SIGNOFF FAIL with 22 checks passed, DRC and clock-pin slew among them; routing, LVS and parasitics fail on 13 open
nets of tree cells that the ECO split, and setup, antenna and transition are open
([runs/routed_pass.rst](runs/routed_pass.rst)). Run L took global route to -0.652 ns of setup and a clean detailed
route, but its ECO left -3.094 ns after two rounds and was stopped before sign-off
([runs/eco_rounds.rst](runs/eco_rounds.rst)), so the figures below are run K's. The RTL is frozen at commit `a4cabb2`
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| switch step | 8 cycles | 8 cycles | bench `+test=workload` (`FIGURE switch_step_cycles`) |
| machine step | at most 36 cycles, lanes x cycles at most 72 | 36 cycles at 2 lanes | bench `+test=workload` |
| function against the reference model | bit exact | 12 of 12 runs pass | `signoff run --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| cell count | about 37,000 (estimate) | 56,219 after synthesis at 2 lanes with the delay mapping | [runs/second_full_pass.rst](runs/second_full_pass.rst) |
| starting utilization, every instance over the core | 46% | 46.00% on the floorplan database | [runs/two_row_floorplan.rst](runs/two_row_floorplan.rst) |
| die | 1.25 to 1, 4.40 to 4.68 mm2 | 2383.26 x 1906.72 um, 4.544 mm2 | [runs/two_row_floorplan.rst](runs/two_row_floorplan.rst) |
| code coverage | lines and branches at 90% or more | 100% and 100%, three listed exclusions | `signoff run --only coverage` |
| clock skew | 0.6 ns at every corner | 0.574 ns slow, 0.276 ns fast at the tree stage (placement parasitics); the final database of run K cannot be judged (13 open clock nets) | [runs/routed_pass.rst](runs/routed_pass.rst) |
| clock insertion delay | 3.5 ns | 3.574 ns at slow at the tree stage (run K, placement parasitics): missed | [runs/routed_pass.rst](runs/routed_pass.rst) |
| clock-pin slew at typical | 150 ps | 147.45 ps, 0 of 7,532 pins over, by sign-off on run K (13 clock nets only partly routed) | [runs/routed_pass.rst](runs/routed_pass.rst) |
| port-register skew | sign-off's bound, every corner | 0.256 ns slow, 0.191 ns typical, 0.135 ns fast on core_clk (at most 0.5), run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| flops behind a clock gate | at least 90% | 97.8% (7,363 of 7,532), run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| global-route overflow | none before detailed routing | 0 after the tree (run K) | [runs/routed_pass.rst](runs/routed_pass.rst) |
| detailed route, DRC, LVS | clean | DRC clean (236 rules), 0 shorts, 0 rule violations; 13 open nets of split tree cells in routing and LVS (run K) | [runs/routed_pass.rst](runs/routed_pass.rst) |
| setup, aged slow corner | met | -1.474 ns, 105 of 17,439 endpoints, by sign-off on run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| shift-mode setup, aged slow corner | met | +2.608 ns by sign-off, run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| hold | met at every corner | +0.048 ns at fast, +0.126 ns typical, +0.205 ns slow, in func and shift, by sign-off on run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| antenna | no net over the ratio | 4 nets, by sign-off on run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| transition and capacitance | 1.0 ns data, 0.5 ns clock, no capacitance over | 320 pins over 1.0 ns at slow (worst 2.751 ns), 3 over capacitance, run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| idle power ratio | at most 15% | 11.2% on run K's final database (SRAM views typical only: estimate) | [runs/routed_pass.rst](runs/routed_pass.rst) |
| static IR drop | 2% per rail | 0.359% VPWR, 0.373% VGND by sign-off on run K | [runs/routed_pass.rst](runs/routed_pass.rst) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run K, 22 checks passed | [runs/routed_pass.rst](runs/routed_pass.rst) |

Timing through the SRAMs rests on their typical-only Liberty view with the grade's derates, so every figure on an
SRAM path is an estimate.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Setup misses by 1.474 ns at the aged slow corner on run K. The ECO now extracts as sign-off does (it read -1.473
  ns where sign-off read -1.474 ns on the same block), global route calls its setup repair while it gains (-0.652 ns
  at global route on run L against -1.534 ns), and a second ECO round repairs the first round's extracted result
  ([runs/eco_rounds.rst](runs/eco_rounds.rst)). On run L the first round's setup repair cloned two gates onto a
  370 um net and left -5.315 ns. The second round buffered the far loads of 43 drivers and repaired without cloning,
  which removed that net's 5.2 ns edge but left -3.094 ns (TNS -110 ns) on the MAC lanes. The resizer cannot
  rebuild nets on extracted parasitics, so the next attempt repairs on a fresh global route's parasitics.
- 13 nets of tree cells that the ECO split were left open on run K, so routing, LVS, parasitics and the clock tree
  check fail there. The ECO now starts its incremental global route before the split. Run L did not reach sign-off,
  so that fix is still unchecked.
- Insertion is 3.574 ns at slow at the tree stage against 3.5 ns, and up to 4.166 ns on run K's detailed route with
  max-RC extraction. Two root buffers and a 0.1 ns trim margin gave 3.398 ns at the tree stage in a trial
  ([runs/two_root_tree.rst](runs/two_root_tree.rst)). The flow now builds that tree, which has not yet been routed.
- The trunk rule does not hold: on run K's detailed route 498 of 515 trunk nets carry met1, met2 or met5 wire beyond
  pin access, because the detailed router applies one layer range to every net
  ([runs/trunk_layers.rst](runs/trunk_layers.rst)).
- 4 antenna nets and 320 transition misses remained on run K. The ECO now allows five antenna rounds.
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
side. It took 19.4 minutes on the CI machine at commit `bb8b34d`, most of it in global placement.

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
`make fourstate`, `make bench`, and one target for each stage (`cts`, `global-route`, `detail-route`, `eco`, `eco-timing`,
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
