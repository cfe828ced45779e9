Design review
=============

The plan was reviewed before design work by reading and hand calculation against the requirements. Each finding below
was shown with a failing case, and the plan was corrected for it. The last column names the testbench run (``+test=``)
or flow run that covers the finding. The second table holds the cases of a later review of the plan, each checked on
the design as it then stood.

Findings before design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Engine halted, host writes word 0x000. The unit gates stop the SRAM clocks while halted, so the write is lost
       and a read returns a stale capture register.
     - high
     - Each macro has its own clock gate, open while running or during a host access to it, shared with its capture
       register.
     - ``memories``: every word of every memory written while halted, read back, then a run against the model
   * - R2
     - The machine step overwrites the per-phase history, so the current steps back about 0.15 A every machine step.
     - high
     - The switch solver alone owns and updates the phase currents. A machine step writes only the companion set.
     - ``constant_voltage``: the current changes by the same amount on every switch step across machine-step
       boundaries
   * - R3
     - Stage budget of 11.4 ns and eight adder levels. Cycle 3 needed about 12.3 ns and cycle 4 about 13 ns aged.
     - high
     - 10.5 ns and seven adder levels a stage, weights Booth-coded when the set loads, the loop re-cut.
     - Placed timing at the aged slow corner with each loop stage's worst path (run record of the first placement)
   * - R4
     - With toggles, a core reset alone replays the last write, and a host reset alone makes the core execute a
       request that nobody issued.
     - high
     - Level request and acknowledge. Held fields never reset. A write acknowledges at the edge it is issued, the
       acknowledge level is cleared only through the host reset, and a request interrupted by a core reset is carried
       out once after it.
     - ``core_reset``, ``host_reset``, ``both_resets``
   * - R5
     - The neutral factor used only the companion conductances, so every phase conductance was too high by about
       G / G_leg.
     - medium
     - Leg Thevenin voltages, series conductance ``Y = G w`` and history weight ``w = 1 / (1 + G R_leg)`` refined
       every machine step.
     - ``saturated``: a saturated point with a large leg resistance, bit for bit against the model
   * - R6
     - At a halt one conductance read is addressed but not captured, and the first captured word after a host access
       is stale.
     - medium
     - At run start the memory gates open two cycles before the unit gates and every read is issued again.
     - ``resume`` (host access to the conductance sets while halted) and ``core_reset``
   * - R7
     - The Newton step sticks at ``S r = 2`` and diverges at 2.5, reached by a zero register after a core reset or a
       resume at another operating point.
     - medium
     - Leading-one seed when a reciprocal is invalid or ``S r`` leaves 0.5 to 1.5, values kept across a halt.
     - ``saturated`` (start at a saturated point and an inductance step) and ``resume``
   * - R8
     - Chain 7 holds the host-clock flops but its scan ports were timed on ``core_clk``.
     - medium
     - ``scan_in[7]``, ``scan_out[7]`` and the host flops' scan enable are timed on ``host_clk`` in shift mode.
     - Shift-mode timing and the scan flush simulation of every chain
   * - R9
     - A synthesis gate driving 32 flops gives 0.47 ns of clock slew slow, which passes the grade, but 0.30 ns
       typical, which fails sign-off's 150 ps.
     - medium
     - A leaf gate drives about 16 flops at most or is followed by a buffer. Insertion delay is checked again.
     - Sign-off clock check and the project's skew and insertion script after the first clock tree
   * - R10
     - With sine interpolation, series conductances and four reciprocals in the lanes, a machine step needs about 74
       products against 72 slots, and its chain is longer than one step.
     - medium
     - Sine interpolation in the lookup's own multiplier, row interpolation in the map lookup, 62 products in three
       pipelined parts.
     - ``workload``: ``FIGURE machine_step_cycles`` at the chosen lane count, and the plan's slot table

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A run start reseeded every reciprocal. With a leg conductance much larger than the companion's, the seed gives
       a history weight of 0.75 for a few steps, so a 100 A current decays toward 34 A.
     - high
     - Fixed in the plan. Reciprocals are seeded only when invalid or out of range, and the seeds after a core
       reset withhold the companion set for eight Newton steps. The switch steps wait for that first commit.
     - ``saturated`` and ``resume``
   * - S2
     - A combined reset clears the held request fields and the core's synchronizer with different delays, so the core
       can write a word that the host never addressed.
     - high
     - Fixed in the plan. The held fields are never reset, each domain resets only its own logic, and SRAM pin
       registers are cleared synchronously.
     - ``host_reset`` and ``both_resets`` in every cycle of a memory write
   * - S3
     - A request raised in the first host cycle after the host reset is never acknowledged, because the front end waits
       to see ``reg_req`` low first.
     - medium
     - Fixed in the plan. The seen-low flag resets to its set state, and the host holds ``reg_req`` low during its
       reset.
     - ``host_reset``
   * - S4
     - A halt inside a machine step loses volt-seconds or repeats map reads, and the plan did not say where a run
       resumes.
     - medium
     - Fixed in the plan. A halt takes effect where a machine step and a switch step end together, the take at the
       halt edge is kept, and a resume continues the step sequence.
     - ``resume``

Review of the revised floorplan
-------------------------------

The outline and macro arrangement were revised after the second full pass, and the revised floorplan was reviewed in
the same way. Each finding below names the run or check that covers it and its outcome so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by and outcome
   * - F1
     - With the clock pin mid-south and core-clock logic in the free north-east end, the farthest sink lies about
       3.2 mm from the pin, and the tree's insertion delay would reach about 3.7 ns against 3.5 ns.
     - high
     - Root buffer beside the pin, double-width trunk to the middle of the band where the unit gates stand, a
       level-by-level budget before the tree is built, and one tree level fewer (no regional buffers).
     - Budget of 2.97 ns in the plan (Clock tree). Built tree: 3.312 ns insertion and 0.458 ns skew at slow, 0.217 ns
       skew at fast, on placement parasitics (``runs/two_row_floorplan.rst``). ``make check-clock-tree`` on the
       routed, extracted database at every corner is still to run.
   * - F2
     - The clock root was unbuffered for 436 um of channel, an estimated 0.7 to 0.9 ns of transition at slow.
     - high
     - Root clock buffer in the channel beside the ``core_clk`` pin, fenced there, and the first buffer of every
       other port that enters through a channel beside its pin. Only ``core_clk`` enters through a channel.
     - ``make check-floorplan`` judges the root buffer within 30 um of the pin once the tree is built. Sign-off's
       electrical check on the final database is still to run.
   * - F3
     - Utilization judged on the placed design misses 46% by 2.9 points, because repair adds cells.
     - medium
     - Starting utilization judged on the floorplan database, every instance over the core.
     - ``make check-utilization``: 46.00% on the floorplan database, and FAIL at 41.71% with the sine table macro
       removed (``runs/own_checks.rst``). The die, 4.544 mm2, lies in the die_area_um2 goal.

Review of the machine model and reset
-------------------------------------

The signed-off design was reviewed once more against the machine's own physics and the reset rules, with cases built
from a shorted magnet-free machine, a salient machine at standstill, a fast rotor and a core reset in the middle of a
register access. Cases M1 to M5 failed on that design, M6 and M7 on the design repaired for them, and M8 and M9 on the
design repaired for M6 and M7, at two and four lanes, and the plan, the model and the RTL were repaired at every lane
count. The tests run with ``make bench-lanes`` at two, three and four lanes, and ``make check-model`` repeats M1 to M3,
the current sum of M6, M8 and M9 on the model at two, three and four lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Shorted magnet-free round machine, 1 mH, 4 A, rotor at 400 Hz electrical: the stator current vector turned
       -11.2 degrees in 6000 cycles, because the phase back-EMF held the speed voltage of the flux that the
       companion's inductance already carries.
     - high
     - Phase back-EMF ``E`` of the stator drop and ``omega (J psi - L_inc J i)``, with ``L_inc i`` from a divider
       beside the lanes. The rotor-frame back-EMF stays in the flux recurrence.
     - ``stator_current``: 0.00 degrees at both lane counts
   * - M2
     - Salient machine (1 mH and 2 mH) at standstill: the phase currents in the rotor frame moved 13 to 20% away from
       the flux state's, because per-phase conductances weighted by angle give the network other d and q
       conductances.
     - high
     - A star of ``G*_k = H / (1 + 2 sigma c2_k)``, whose network has the maps' ``G_d`` and ``G_q`` (see M7 beyond
       2.75 to 1).
     - ``saliency``: at most 1.0% at both lane counts
   * - M3
     - Rotor at 14,000 rad/s: the flux state of a shorted machine turned -21.1 degrees while the rotor turned 41.5,
       because the speed factor was clamped to 18 bits (7,142 rad/s).
     - high
     - ``W`` is the 24-bit multiplicand, and the flux and current take the 18-bit side.
     - ``high_speed``: -41.44 degrees against 41.46 (two lanes), -41.41 (four)
   * - M4
     - A rotor turning at 12 LSB a cycle behind 256 ohm legs moved ``S_k`` by more than 2^-8 every step, so no
       companion set was committed, and after a core reset the switch steps stayed held.
     - high
     - Only the seeds of invalid reciprocals load the settle count, and every set is committed from the first commit
       on.
     - ``settle_commit``: no nonzero ``SETTLE`` read in 200 steps, first live switch step 11.11 machine steps after
       the run start
   * - M5
     - A core reset that fell in the cycle of a pending host write or before a read's capture changed SRAM pin
       inputs, clock-gate enables and the acknowledgement's inputs between clock edges.
     - high
     - The core reset is sampled on both edges by its ``reset_sync``, so every core register takes it at an edge.
     - ``reset_pins`` (write and read), ``core_reset`` and ``both_resets``
   * - M6
     - A step of the conductance map from 2000 to 32000 at psi_d = 0, rotor still: the three phase currents summed to
       42 LSB (0.66 A) after psi_d crossed the step. A salient map at 82,000 rad/s gave 62 LSB. Each set is committed
       every step, and its neutral weights used a reciprocal of the conductance sum one Newton step behind a sum that
       had moved.
     - high
     - The weights divide by the quotient ``rs = 2^27 / SY`` of a divider, formed from the same set's ``SY`` in every
       step, and ``en = ey * rs``.
     - ``neutral_sum``: at most 2 LSB over 535 and 1,165 switch steps at two lanes, 371 and 1,163 at four
   * - M7
     - Magnet-free linear machine with ``L_q = 4 L_d`` at rest, phase a near the d axis: the phase currents in the
       rotor frame fell 20.5% short of the flux state's, because the star cannot carry a saliency of 3 to 1 or more
       and the floor of ``S_k`` cut the stronger axis.
     - high
     - The star holds each axis within 2.75 times the other, and the conductance it leaves out is injected into the
       phases once a machine step from that step's flux change.
     - ``high_saliency``: at most 2.5% at two lanes, 1.7% at three and 1.5% at four, in 5 rounds above 2 A
   * - M8
     - Shorted linear machine, 1 mH, 20 A, with 3.9 mOhm in every leg: over 0.5 ms the phase currents kept 96.10% and
       the flux state 99.49 to 99.74%, against 99.80% for both. The history weight ``w = 1 - Y R_leg`` had 17
       fraction bits, so every leg resistance acted at least at ``2^15 / Y`` (74 mOhm at 1 mH).
     - high
     - The step closes as ``i' = i + Y (vr - e - vn)`` with the leg drop of the starting current inside ``vr``, and
       the weights ``w`` and ``eta`` are gone.
     - ``leg_resistance``: 99.847% (currents) and 99.804% (flux) against 99.804% at two, three and four lanes
   * - M9
     - The same machine with 20 mOhm of stator resistance and 3.6 A: over 2 ms the phase currents did not change, and
       the flux kept 100.00% on its negative axis and 91.71% (two lanes) or 83.41% (four) on its positive one,
       against 96.08%. Each integrator floored its step to its own LSB.
     - high
     - Each phase current keeps a 22-bit fraction and the flux a 24-bit one, the volt-second take keeps its two low
       bits, and the neutral draws back the current sum with its fractions.
     - ``stator_resistance``: 96.03 to 96.13% on each axis of currents and flux at two, three and four lanes
