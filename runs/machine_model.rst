Machine model and reset repairs
===============================

Five cases failed on the signed-off RTL (commit ``abf4488``, the RTL frozen at ``a4cabb2`` with the lane-count
define added for the testbench) at two and four lanes, and were repaired in the plan, the reference model and the
RTL at two, three and four lanes. The cases are the tests ``stator_current``, ``saliency``, ``high_speed`` and
``settle_commit`` of ``tb/avesta_engine_tb.sv`` and the testbench ``tb/reset_pins_tb.sv``, all run by
``make bench-lanes`` (``tests/lanes/run.sh``), and the first three are repeated on the model by
``make check-model``. The layout of the repaired RTL is run W (``runs/run_w.rst``).

Causes and fixes
----------------

The phase companion's back-EMF was the rotor-frame back-EMF of the flux recurrence, ``omega J psi`` with the stator
drop. In the stator frame the companion's conductance already carries ``L_inc di/dt``, so the speed voltage of the
current's own flux was counted twice. The phase back-EMF is now ``R_S i + omega (J psi - L_inc J i)``, formed from the
flux terms ``M_q = L_d i_q`` and ``M_d = L_q i_d``, which a divider beside the lanes computes from the current and the
map conductances. The divider takes 24 quotient bits in 12 cycles.

The per-phase conductances ``G_d cc_k + G_q ss_k`` interpolated the maps by angle but ignored how the three phases
combine through the isolated neutral. A star of ``G*_k = H / (1 + 2 sigma c2_k)`` with
``sigma = (G_q - G_d) / (G_d + G_q)`` and ``H = 2 G_d G_q / (G_d + G_q)`` has exactly the maps' d and q conductances.
The leg sum becomes ``S_k = 1 + 2 sigma c2_k + H R_leg``, its reciprocal gives ``Y_k = H r_k``, and the history factor
is ``w_k = 1 - R_leg Y_k``. ``sigma`` comes from the same divider. The sine lookup now gives ``cos 2 theta`` instead
of its squares.

The speed factor ``W`` was stored as 18 bits and used as the 18-bit operand, which clamped the back-EMF at 7,142 rad/s.
It is now the 24-bit operand, with the flux and current shifted down 6 bits to the 18-bit side.

The settle count was raised whenever a Newton factor ``q`` lay more than 2^-8 from one, which measures how far ``S``
moved, not how accurate the new reciprocal is. Only the seeds of invalid reciprocals load the count now, so the first
set comes eight steps after the first seeds and every later set is committed. A reciprocal seeded again after a
jump of its sum is flagged by ``FLAGS.reseed`` as before.

The core reset cleared the bridge's pending request and read stages at its asynchronous assertion, and these drive
SRAM pin registers, memory clock-gate enables and the acknowledgement. The core's ``reset_sync`` now samples
``core_rst_n`` on both edges, so every core register takes the reset at a ``core_clk`` edge.

Results
-------

Lines from the runs on the repaired RTL, at two lanes::

    bench: rotor turned 11.08 deg, stator current vector turned 0.00 deg
    bench: vector 0b101001 changed them by (-4.03, 1.60) and (-3.99, 1.62) A, 1.0% apart
    bench: over 112 machine steps the rotor turned 41.46 deg and the flux state -41.44 deg
    bench: at 12 LSB a cycle, 0 of 232 reads of SETTLE in 200 machine steps were nonzero, largest 0
    reset_pins: the read after the reset returned the written word

===============================================  ======================  =======================  ===================
Case (two lanes; four lanes where it differs)    Limit                   Before                   After
===============================================  ======================  =======================  ===================
stator current turn, 400 Hz, shorted             under 1 degree          -11.24 (-11.26)          0.00
phase currents against flux state, salient       within 6%               12.7 to 19.7%            0.5 to 1.0%
flux turn at 14,000 rad/s, rotor 41.46           -41.46 within 1 degree  -21.12 (-21.10)          -41.44 (-41.41)
nonzero SETTLE reads at 12 LSB a cycle           none                    233 of 233 (116 of 116)  0 of 232 (0 of 117)
first live step after a reset, 12 LSB a cycle    within 16 steps         none in 200              11.11
inputs changed by a reset in a write's cycle     none                    6                        0
inputs changed by a reset before a read capture  none                    3                        0
===============================================  ======================  =======================  ===================

The reference model was changed with the plan, and the sign-off bench compares the RTL with it bit for bit: 12 of 12
runs pass at two lanes (``signoff run --only design,bench,coverage,mutants``, with 100% of lines and 99.5% of branches
and 28 of 30 and 18 of 20 mutants caught), and the same 12 runs pass on copies of the tree built at three and at four
lanes with vectors generated for them. ``make check-model`` passes 48 checks at two, three and four lanes, among them
0.00 degrees for the shorted round machine, 3.4% for the salient machine over six vectors, and -41.38 degrees at
14,000 rad/s. The four-state check passes.

Two test cases were adjusted to the repaired model. ``back_emf_limit`` now uses a speed word of 457,053, which gives
the ``W`` of 131,071 that its construction needs, since ``W`` no longer saturates at full-scale speed. ``leg_break``
rewrites the conductance map in columns 0 to 13 instead of 0 to 7, because its flux now reaches column 12 at four
lanes. The model's current-sum check leaves out the switch steps under a set whose ``rs`` was just seeded and the set
after it, nine steps in ``inductance_step`` at two lanes.

Neutral weights and high saliency
---------------------------------

Two more cases failed on the repaired RTL of run W (commit ``d93b337``) at two and four lanes, found against the
machine's physics rather than the model, which followed the same plan. They are the tests ``neutral_sum`` and
``high_saliency`` of ``tb/avesta_engine_tb.sv``, run by ``make bench-lanes`` at two, three and four lanes.

Since every set is committed, a set could carry neutral weights ``nu_k = Y_k rs`` whose ``rs`` was one Newton step
behind a conductance sum that had moved. The neutral then sat at the wrong voltage, and the three currents summed to
``SY (1 - SY rs) vn`` instead of zero. ``rs`` is now the quotient ``2^27 / SY`` of a fourth divider beside the lanes
(17 bits in 9 cycles, started in the cycle after ``SY`` is written), so the weights divide by the sum of the same
set's conductances in every step. The Newton step and seed of ``rs`` are gone, and ``en = ey * rs`` takes one product
after the quotient instead of three.

The star ``G*_k = H / (1 + 2 sigma c2_k)`` needs a saliency below 3 to 1, and beyond about 2.9 the floor of ``S_k``
left the stronger axis short. The star now keeps each axis within 2.75 times the other, with ``sigma``, ``H`` and the
flux terms of the back-EMF taken from the star's own conductances. Part A forms the current ``D`` that the left-out
conductance draws from the step's flux change, part B1 turns it into the three phases, and the first switch step of
the next committed set adds it to its current sum. The three injections sum to zero. The dividers of ``sigma``,
``M_q`` and ``M_d`` start one cycle later so that the limit works on registers, and the floor of ``S_k`` is removed,
since the limit keeps ``1 + 2 sigma c2_k`` at 1/15 or more. The schedules hold 69 terms of 72 at every lane count.

==============================================  =============  ========================  =========================
Case (two lanes; four lanes where it differs)   Limit          Before (``d93b337``)      After
==============================================  =============  ========================  =========================
current sum, conductance step 2000 to 32000     8 LSB          42 LSB (0.66 A)           2 LSB over 535 steps
                                                                                         (371 at four lanes)
current sum, salient map at 82,000 rad/s        8 LSB          62 LSB (0.97 A)           2 LSB over 1,534 steps
                                                                                         (1,541)
phase currents against flux state, 1 and 4 mH   5%             20.5%                     2.4% (1.9%)
==============================================  =============  ========================  =========================

The reference model follows the plan, and its current-sum check no longer leaves any step out: ``make check-model``
passes 48 checks, with sums of at most 7 LSB over every step of ``inductance_step``. At two lanes the bit-exact tests
``constant_voltage``, ``saturated``, ``grid_edges``, ``leg_break``, ``workload`` and ``resume`` pass on vectors made by
the model, and ``stator_current``, ``saliency`` (1.0%), ``high_speed`` (-41.44 degrees against 41.46) and
``settle_commit`` (first live step 11.11 machine steps after the run start) pass unchanged at two, three and four
lanes. ``back_emf_limit`` now turns legs a and b high for 36 steps, because leg b had reached the limit only through
the error of the Newton step.

The injection lags the flux by two to three machine steps, so right after a change of voltage the phase currents of a
machine beyond 2.75 to 1 trail the flux state by the left-out conductance's share of those steps. That is most of
the 2.4% above.

Layout
------

Run W laid the repaired RTL out from synthesis (``runs/run_w.rst``): 59,743 cells after synthesis against 56,219
before, and SIGNOFF PASS with 28 checks passed, among them setup +0.064 ns at the aged slow corner, hold, the
equivalence check (with ``scan_en`` and ``scan_mode`` at 0), crossings with the core reset sampled on ``core_clk``,
gate-level simulation (24 of 24 items) and a static IR drop of 0.035% per rail.

Injection rounding
------------------

Beyond a saliency of 2.75 to 1 the phase currents drifted away from the flux state on the RTL of ``1cdbdcc``, and
nothing drew them back when the legs and the stator had no resistance. The injection was formed by two products
floored to 2^-12 A: ``D = (dpsi * K) >> 12`` in part A and ``x_k = (sat22(D) * c_k) >> 16`` in part B1, and the switch
solver added ``x_k`` with a zero fraction. Each floor took about half an LSB in the same direction in every machine
step in which the flux moved, from phases a and b, and ``x_c = -(x_a + x_b)`` gave it to phase c.

Since ``9ee2723``, ``D`` starts its product from the 12 bits below its LSB that the last step's ``D`` left (none after
a clamped ``D``), ``x_a`` and ``x_b`` keep their 16 bits below 2^-12 A, and the switch solver adds the injection at
2^-28 A into the current's 22-bit fraction (``x_k << 6``), at two, three and four lanes. The companion set carries
the injection as 40 bits; synthesis at two lanes gives 65,430 cells against 64,394.

The test ``injection_drift`` of ``tb/avesta_engine_tb.sv`` (``make bench-lanes``, cases ``injection_drift_d`` with
L_d = 1 mH, L_q = 4 mH at rotor angle 3765, and ``injection_drift_q`` with L_d = 4 mH, L_q = 1 mH at 23011) holds a
magnet-free machine at rest with no leg or stator resistance and drives six voltage vectors, each followed by its
opposite, for 9 switch steps each. After each 100,000 cycles it shorts the terminals for 12 machine steps, halts, and
compares the phase currents, turned into the rotor frame, with the currents of the flux state through the maps. It
fails where they lie more than 2 LSB of the phase-current port (31.2 mA) apart, or where the difference moves by more
than that from the first take to the third. The reference model's ``check_injection_drift`` runs the same drive at
two, three and four lanes with a limit of 8 LSB of 2^-12 A.

Lines of the testbench on the repaired RTL, two lanes::

    bench: injection_drift_d: largest difference 0.0079 A, limit 0.0312 A; growth from the first to the last take 0.0052 A, limit 0.0312 A
    bench: injection_drift_q: largest difference 0.0059 A, limit 0.0312 A; growth from the first to the last take 0.0021 A, limit 0.0312 A

=========================================  =====================  ===========================  ======================
Case, after 100,000, 200,000, 300,000      Limit                  Before (``a380db2`` RTL)     After (``9ee2723``)
cycles
=========================================  =====================  ===========================  ======================
``injection_drift_d``, two lanes           31.2 mA                0.93, 1.68, 2.84 A           0.4, 7.9, 5.4 mA
``injection_drift_d``, four lanes          31.2 mA                1.96, 3.98, 5.73 A           0.4, 7.9, 5.4 mA
``injection_drift_q``, two lanes           31.2 mA                0.52, 0.83, 1.26 A           2.8, 5.9, 4.4 mA
``injection_drift_q``, four lanes          31.2 mA                1.00, 1.91, 2.69 A           2.8, 5.9, 4.4 mA
reference model, L_q = 4 L_d, two lanes    1.95 mA                0.88, 1.75, 2.63 A           0.07 mA each
reference model, L_d = 4 L_q, two lanes    1.95 mA                0.33, 0.65, 0.98 A           0.08 mA each
=========================================  =====================  ===========================  ======================

The testbench figures before the repair come from the same testbench and cases on the RTL of ``a380db2`` (that of
``1cdbdcc``), at two and four lanes; after the repair the test passes at two, three and four lanes with the same
figures at every lane count, since the flux state and the injection no longer depend on how the switch steps fall into
machine steps. The model's figures before the repair are those of ``python3 model/check_model.py --fault injection``,
which floors both products as before and fails 6 checks (0.33 to 5.2 A at two, three and four lanes); without the
fault it passes 60 checks. The test vectors of ``grid_edges``, whose injection now keeps its fraction, change by 1 LSB
in some switch steps.
